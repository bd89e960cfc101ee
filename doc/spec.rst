CROWBAR-RSQ specification
=========================

CROWBAR-RSQ is the bonded-carrier resequencer of a four-carrier microwave backhaul radio,
built in IHP SG13G2 for a 100 MHz core clock. Four carrier modems deliver 64-byte fragments
that are in order on each carrier but not across the group. The chip stores every payload
in SRAM by its bonding sequence number and sends the payloads to the network processor in
sequence order, skipping the slots that it declares lost. It is one flat level, made of the
chip top ``crowbar_rsq`` with its 88-position pad ring around the core ``crowbar_core``, nine
SRAM macros and about 32,000 standard cells.

The pins, formats, acceptance and loss rules and the register map are defined in
*CROWBAR-RSQ interface* and are not repeated here. The outline is derived in *CROWBAR-RSQ
floorplan*.

Data flow
---------

A fragment passes through these steps:

- The lane of its carrier captures ``rxN_valid`` and ``rxN_data`` in flops right behind the
  pads, packs four nibbles into a 16-bit entry in the carrier clock and writes
  ``{start, data}`` into an 8-entry asynchronous FIFO. ``start`` marks the first entry after
  ``rxN_valid`` was low.
- In the core clock the lane reads up to one entry per cycle, aligns the nibbles, frames the
  144-nibble fragment, runs the CRC-32 16 bits per cycle, parses words 0 and 1 and assembles
  the payload into eight 64-bit words.
- After word 1 the lane claims the slot from the release controller. Only an accepted claim
  lets it write. Word k of fragment ``seq`` goes to bank ``seq[2:0]`` at row
  ``{seq[9:3], k}``, so the eight words of a slot lie in one bank and consecutive slots use
  consecutive banks.
- The write crossbar carries each word to its bank in two stages. A 4x2 switch at the
  channel mouths sends it to the channel of its bank, where a round-robin arbiter loads the
  channel's shared write bus register. The bank port takes the word into a one-word buffer
  that drives the SRAM's data pins, and the SRAM writes it in the next cycle unless an egress
  read wants the bank.
- The lane writes ``{carrier, end, length}`` into the metadata SRAM at ``seq[9:0]``.
- Once the CRC has passed, all eight words are in the SRAM and the metadata write is
  acknowledged, the lane reports completion. The release controller sets the slot's
  presence bit at the end of the next cycle.
- The release controller looks at the slot at the expected pointer P every cycle. It
  releases a present slot to the egress, skips a lost one, or waits.
- The egress reads the eight words and the metadata word of the released slot and sends a
  record of 32 payload words and one status word on ``eg_data``.

Each lane brings one 64-bit word per 16 core cycles, so even with all four lanes on one
channel its write bus is at most 25% busy. A bank takes a write at most every second cycle,
and at full load it sees at most four writes and four reads in 16 cycles.

Units
-----

Instance names are fixed, because the floorplan script finds the macros by them.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clocks
     - function
   * - ``u_clocks``
     - ``rsq_clocks``
     - all
     - test-mode clock muxes, reset synchronizers, lane soft resets joined into the carrier-side resets
   * - ``g_lane[0..3].u_lane``
     - ``rsq_lane``
     - ``rxN_clk``, ``clk``
     - capture and packer (``rsq_rx_packer``), FIFO (``rsq_async_fifo``), framing and hunt (``rsq_rx_framer``), CRC, header, claim, bank and metadata writes and completion (``rsq_rx_fragment``)
   * - ``u_xbar``
     - ``rsq_xbar``
     - ``clk``
     - mouth switch, two channel arbiters and write bus registers, read request routing, read OR buses, writes pending per lane
   * - ``g_bank[0..7].u_bank_port``
     - ``rsq_bank_port``
     - ``clk``
     - write buffer on the SRAM data pins, SRAM input register, 1024x64 SRAM (``u_sram.u_macro``), read capture register
   * - ``u_meta_port``
     - ``rsq_meta_port``
     - ``clk``
     - 1024x16 metadata SRAM (``u_sram.u_macro``), lane writes in round robin, egress read first
   * - ``u_release``
     - ``rsq_release``
     - ``clk``
     - claim check, presence bitmap, carrier heads, release loop, return to unset, and the arrival history and skew in ``u_history`` (``rsq_release_history``)
   * - ``u_egress``
     - ``rsq_egress``
     - ``clk``
     - bank and metadata reads, 4-word buffer, output flops, ``eg_ready`` synchronizer, ``eg_clk`` delay line
   * - ``u_spi``
     - ``rsq_spi``
     - ``spi_sclk``, ``clk``
     - SPI frames and their handshake into the core clock
   * - ``u_regs``
     - ``rsq_regs``
     - ``clk``
     - register file, counters, ``irq``

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``rsq_sram_1024x64``,
``rsq_sram_1024x16``, ``rsq_clock_gate``, ``rsq_clock_mux``, ``rsq_sync``,
``rsq_reset_sync``). The SRAMs' BIST inputs are tied off and ``A_DLY`` is tied to 1.
``A_REN`` follows ``A_MEN``, so a write also drives ``A_DOUT``, and the ports capture
``A_DOUT`` only after a read. Clock gates serve wide registers that load rarely: FIFO storage
rows, the channel bus payload, the bank write buffers, the read capture registers, the
history shift register and the egress buffer rows.

Unit interfaces
~~~~~~~~~~~~~~~

Sequence numbers are compared in 16-bit serial arithmetic everywhere. Busy and hold checks
compare slot indices (``seq mod W``), window checks compare whole sequence numbers.

.. list-table::
   :header-rows: 1

   * - interface
     - from
     - to
     - forward
     - back
     - rule
   * - claim
     - lane
     - release
     - ``claim_req``, ``claim_seq[15:0]``
     - ``claim_ack``, ``claim_result[1:0]``
     - One outstanding claim per lane, held in flops until the ack pulse. Result 0 accepted, 1 late, 2 overrun, 3 duplicate. A lane's next claim is not taken while its previous accepted claim waits for its presence set or its late count.
   * - bank write
     - lane
     - crossbar
     - ``wr_valid``, ``wr_bank[2:0]``, ``wr_row[9:0]``, ``wr_data[63:0]``
     - ``wr_ready``, ``writes_pending``
     - Valid/ready, first payload word in bits 63:48, no write before an accepted ack. ``writes_pending`` is high while a word of the lane is in a bus register, bank buffer or SRAM input register.
   * - metadata write
     - lane
     - metadata port
     - ``meta_req``, ``meta_address[9:0]``, ``meta_data[15:0]``
     - ``meta_ack``
     - Request held until the ack, which comes in the cycle after the SRAM edge that wrote the word.
   * - completion
     - lane
     - release
     - ``done_valid``, ``done_ok``
     - \-
     - One pulse per claim, after the CRC word or the abandonment and only once the claim is answered and none of the lane's bank or metadata writes is outstanding, whether the CRC passed or not. ``done_ok`` only for a passed CRC.
   * - release
     - release
     - egress
     - ``rel_valid``, ``rel_seq[15:0]``, ``rel_lost_before[5:0]``
     - ``rel_ready``, ``hold_valid[1:0]``, ``hold_seq[1:0][15:0]``
     - ``rel_valid`` is a registered one-cycle pulse, sent only while ``rel_ready`` is high and never in two cycles in a row. A hold shows a slot whose reads have not all returned, from the cycle after ``rel_valid``, index 0 the older.
   * - read
     - egress
     - crossbar
     - ``rd_valid``, ``rd_bank[2:0]``, ``rd_row[9:0]``
     - ``rd_data[63:0]``, ``rd_data_valid``
     - At most one request per cycle. Data comes in the third cycle after the request cycle and is never delayed.

Lane
----

Capture and FIFO
~~~~~~~~~~~~~~~~

The capture flops have no reset and no logic ahead of them, so that they can sit at the
pads. The packer counts nibbles while ``rxN_valid`` is high and writes an entry every fourth
one. When valid falls after one to three nibbles of an entry, the partial entry is written
in the first cycle with valid low instead of being dropped. After one or two nibbles it is
padded with zeros at the low end, and after three its low nibble is the one on ``rxN_data``
at the first edge with valid low. A fragment framed off the entry grid by the hunt ends
inside an entry, and would otherwise lose its last word when valid falls.

The FIFO has eight rows of 17 bits with Gray pointers, each passed through a two-flop
``rsq_sync`` into the other clock. Each row is clock-gated and loads only when it is
written. The read side reads a row only behind the synchronized write pointer.

Framing and hunt
~~~~~~~~~~~~~~~~

The framer keeps the phase of the 144-nibble period as an entry number (0 to 35) and a
nibble offset (0 to 3). Each word is aligned from the low nibbles of the previous entry and
the high nibbles of the current one. An entry with ``start`` set frames a fragment at phase
0 and locks the lane. After the 36th word the framer stops reading until the fragment's
completion has gone out.

Two failed checks in a row while locked send the lane into hunt, starting with the phase one
nibble after the current one. After each failed trial the next phase is chosen as follows:

- after a new phase, the last phase that passed a check, if there is one,
- otherwise the next new phase, one nibble after the previous new phase.

The word count for each candidate phase is computed from registers ahead of the check, so
the check result only selects among them. A switch waits for the next start of the other
phase. Without a good phase each new phase costs one fragment time. With one, a new phase
and the return to the good phase take at most three fragment times together. An unchanged
stream therefore relocks within three fragment times, and any stream within 144 x 3 = 432
fragment times. A hunting lane frames but does not claim, so the fragment on which it locks
is not stored.

A fragment whose carrier stops for 32 core cycles with the FIFO empty is abandoned. Its
claim, if it has one, is given up with a completion without ``done_ok``, so its slot is
freed even when valid fell inside the fragment and does not rise again.

Claims, writes and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The claim is raised after word 1 of a locked fragment. An accepted claim starts the
metadata write, and each finished 64-bit word waits in the lane's output register until its
channel grants it. A refused claim stores nothing. A finished word that finds the output
register full, and a first word that finds the previous fragment's completion still owed,
hold the FIFO reads behind them.

The completion waits until the claim is answered and no bank or metadata write of the lane
is outstanding, also for a failed CRC. A failed fragment can therefore never leave a
metadata acknowledge or a bank word behind for its successor.

Write crossbar and bank ports
-----------------------------

Channel A serves banks 0 to 5 and channel B banks 6 and 7. Each channel has a round-robin
arbiter over the four lanes and one bus register of data, bank, row and lane, whose payload
is clock-gated on the load. A lane requests a channel only when its bank is not blocked. A
bank is blocked while its buffer holds a word back or the bus register holds a word for it,
so a bank takes a write at most every second cycle.

In the bank port the bus word loads the write buffer, and in the same cycle the SRAM input
register takes the address and the write enable. The buffer drives ``A_DIN`` directly. The
grant rule keeps the buffer from reloading before the SRAM edge that writes its word, so no
second data register is needed. An egress read takes the SRAM first. The word then stays in
the buffer, which counts as full, and is written in the first cycle without a read.

A read loads the SRAM input register in the request cycle, the SRAM reads at the next edge,
and ``A_DOUT`` is captured at the macro pins one cycle later by a clock-gated register. The
capture register is ANDed with its valid bit onto the channel's OR bus, and the two buses
are ORed into the egress. Reads have a fixed latency, so at most one port drives the buses
in a cycle.

The metadata port serves the egress read first and the lane writes in round robin, one per
cycle, and acknowledges a write in the cycle after its SRAM edge.

Release controller
------------------

The release controller holds the expected pointer P, the presence bitmap in ``W`` flops and
the claims of the four lanes. Its rules are those of *CROWBAR-RSQ interface*, sections
Acceptance to Return to unset. This section gives the structure that implements them and
the rules that the structure adds.

Claim check
~~~~~~~~~~~

A round-robin pick takes one requesting lane per cycle into a stage register. A lane is not
picked while its claim is in the stage, during its ack, or while its previous accepted claim
still waits for its presence set or its late count. Simultaneous completions that queue for
the single set port thus never meet a new claim of the same lane. In the next cycle the
claim is checked and acknowledged. It is refused as

- late when ``claim_seq`` is behind P,
- overrun when ``claim_seq - base`` is ``W`` or more,
- duplicate when the slot index has its presence bit set, or matches another lane's held
  claim or an egress hold.

The presence bit of the claimed slot is read in the pick cycle, from the claim's slot index
behind the pick, with that cycle's bitmap write and return to unset applied, and is
registered beside ``stage_seq``. The check cycle then sees exactly the bit that the bitmap
holds in that cycle, and the 1024:1 read has a cycle of its own.

Until releases start, the base is P. After that it is the older egress hold when there is
one, else ``rel_seq`` when ``rel_valid`` is high, else P. Lateness is judged against P and
overrun against the base. A released slot keeps its presence bit until the end of the
cycle after ``rel_valid`` (section Presence set) and shows in the egress holds from that
cycle, so it counts as busy throughout, and in the ``rel_valid`` cycle it is the base.

Holds of records released before a return to unset still block their slot indices but set
no base, so a new stream is checked against its own window while a stalled egress still
holds old records. Holds end in order, so a count of the old ones is enough.

An accepted claim is kept per lane as ``{valid, stale, seq}`` until the presence set, the
late count of a stale claim, a failed completion or the lane's soft reset.

While the pointer is unset, the first accepted header sets P. Until releases start, a header
behind P is accepted only if it lies less than ``W`` behind the highest accepted sequence
number, and P is then lowered to it. This keeps every accepted slot within the window after
P has moved down.

A failed completion of an accepted claim that is not stale, or the soft reset of its lane,
before the start sets an undo request. The undo walks the members that are left, one a
cycle: the range of the fragments stored since the pointer was set (``stored_low`` to
``stored_high``, loaded at each presence set), then the four held claims that are not stale.
All of them lie from P to less than ``W`` ahead of it, so each is compared by its offset from
P. A claim check, a presence set or another failure restarts the walk and holds back its
result in that cycle, so the members cannot change under it. A return to unset clears the
stored range and a due undo. After the fifth member P becomes
the lowest member and ``highest`` the highest one, and ``present`` is loaded with 1 when the
lowest is the stored range's. With no member left the pointer is unset, P and P + 1 are
loaded with 0 and 1 as on a return to unset, and the start count is cleared. Until the window holds the new word of P, ``present`` keeps its value with the
bitmap write applied.

The start is registered only in a cycle in which no claim sets or lowers P, no undo is due
and no claim fails, no held claim has the slot index of P, and the presence window holds the
word of P and the word after it. A carrier counts for the start from its first presence set.
A move of P leaves the loss flag computed for the old P for one cycle, and the flag has been
loaded for the new P before any skip can use it.

Presence set
~~~~~~~~~~~~

An ok completion of a valid claim that is not stale makes the claim ready to set. One
ready claim per cycle, the lowest lane first, is taken into a register, and at the next
edge the presence bit is written, the head is loaded and the claim is cleared together. A
claim that waits keeps its slot, so P cannot pass it.

The bitmap has one write port for sets and clears. It is driven from the set register and
from a clear register of its own (``clear_valid``, ``clear_slot``), which loads ``rel_valid``
and the slot index of ``rel_seq`` at every edge. A release therefore clears its bit in the
cycle after ``rel_valid``, and the bit reads clear from the third edge after the decision.
The clear takes the port first, and a set due in that cycle waits one cycle. ``rel_valid``
never comes in two cycles in a row and neither does a clear, so a set waits at most one
cycle. While its set waits, the set register holds its entry and takes no other ready claim.
The claim is cleared and the head loaded at the edge that writes the bit. Every copy of a
bitmap word in the presence window takes the same write (section Presence window).

Two events withdraw an entry of the set register without a write:

- A return to unset. The entry is dropped, no head is loaded, and the claim, now stale, is
  counted late like any other stale claim. The register takes no claim in the cycle of the
  return, and a claim accepted in that cycle is held as stale.
- The lane's soft reset. A lane in soft reset is not taken into the register, and its entry
  is dropped in every cycle in which the soft reset is asserted, in the same cycle as its
  claim. ``claimed(x)`` therefore never loses a claim whose bit is still to be written.

The clear comes late so that the port's select and its 10-to-1024 decode start from
registers that the loop does not drive. ``rel_valid`` then loads only the clear register
beyond the decision. For slot S released by the decision in cycle t, P is S + 1 or later
from cycle t + 1 on, and the bit stands as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - presence bit of S
     - egress
     - base for a claim
   * - t
     - set
     - \-
     - P, which is S, or an older hold
   * - t + 1
     - set
     - ``rel_valid``, read of word 0
     - ``rel_seq``, which is S, or an older hold
   * - t + 2
     - set, cleared at the end of the cycle
     - holds S
     - S or an older hold
   * - t + 3 to the end of the hold
     - clear
     - holds S
     - S or an older hold

No release is decided in a cycle at whose end a return to unset takes effect. A return in
cycle t + 1 clears the bit of S one cycle early, but S is then still refused by the late and
overrun tests of the old P in t + 1 and shows as a hold from t + 2, and its record counts
among the old holds. No reader can act on the bit of S in cycles t + 1 and t + 2:

- The loop reads presence only at P and P + 1, which lie ahead of S from t + 1 on. P comes
  back to the slot index of S only after W advances.
- Any other sequence number with the slot index of S lies either behind P, and is late, or
  at least ``W`` ahead of S. The base is S or older in both cycles, so the latter is refused
  as overrun before the duplicate test reads the bit. A return to unset in these cycles
  clears the bitmap, so old holds, which set no base, never meet a stale bit.
- A set needs an accepted claim for the slot index, and the set bit refuses every such
  claim up to t + 2. The first claim that can be accepted is checked in t + 3, so a clear
  never meets a set of its slot index or overwrites a newer one.

From t + 3 the bit is clear and the hold of S keeps the slot index busy until the reads of S
have returned, at least ten cycles after ``rel_valid``.

A claim turns stale on a return to unset. Its ok completion is counted late, one per cycle
in a cycle without a late refusal, and clears the claim.

P never passes a slot that a lane holds, counting every pending claim request. A presence
set can therefore never meet a skip of the same slot. Behind P the bitmap holds no presence
bit except that of the last released slot, from its release to its clear.

Heads, history and skew
~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a head register and an ``ahead`` flag. A presence set for the carrier's lane
loads the head and sets ``ahead``. ``ahead`` is cleared when P advances while it equals the
head, and by the lane's soft reset. A silent carrier's head thus falls behind once P passes
it and can never wrap round in serial arithmetic to look ahead again.

No head is kept for a carrier through its soft reset. When only the reset carrier had passed
the slot at P, P waits there, and the slots beyond it stay in the window until some carrier
delivers ahead of P (*CROWBAR-RSQ interface*, section Release and loss). A leading head kept
through the reset until P passes it would let the window drain by timeouts, but it adds a
head register and its compares to the loss paths into the loop and a second source to the
history. The wait ends with the next delivery on any carrier, so the chip keeps the simpler
rule.

The leading head (the ``ahead`` head furthest from P) is found in two pipeline stages, so
that it may be two cycles old, and every 1024 cycles it is shifted into a history of
``C + 1`` entries, with a valid bit that is low when no head is ahead. The history is
clock-gated. The sample period runs from the release of the core's reset, so the first
sample is shifted in 1024 cycles after it.

The history has one entry mux, which the timeout lookups and the skew scan use in
alternate cycles:

- A lookup takes the entry one timeout old for one carrier and registers it, so each
  carrier's entry is refreshed every eight cycles. An overdue decision can lag a shift, a
  new skew or a new ``GUARD`` by about ten cycles, far inside the 1024-cycle resolution.
- A scan counts the entries whose leading head was already ahead of the slot just set, one
  entry every second cycle, so it takes 74 cycles for the 37 entries. A shift during a scan
  restarts it. One scan runs at a time and the carriers take turns in round robin. A newer
  set of the same carrier replaces a waiting request, and the scan measures the carrier's
  head as it stands when the scan starts.

A claim refused as late while its carrier's ``ahead`` flag is clear clears the carrier's
skew and valid bit one cycle after the check, drops a waiting request of that carrier and
ends a scan of it, as a soft reset of the lane does. Such a refusal means that P passed the
slot by timeout before the fragment came, so the skew is behind the lag. With the flag set
the fragment is a copy sent again, behind the carrier's own head, and the skew is kept. The
carrier's timeout is C until its next presence set is measured.

The count is the carrier's skew, at most C. A count of 0 taken while no other carrier's head
was ahead of the set slot keeps the previous skew, and a carrier whose skew was unmeasured
stays unmeasured. Such a carrier led, or delivered last before an idle gap, and a skew of 0
would leave it with a timeout of ``GUARD`` alone when the traffic resumes. The timeout,
``skew + skew / 4 + GUARD`` clamped to C, or C while unmeasured, is registered every cycle.
A new ``GUARD`` counts from the next sample.

Release loop
~~~~~~~~~~~~

The loop closes in one cycle. The presence bit at P and the loss flag are registered, so
the loop holds only the decision, the 2:1 muxes of P, P + 1 and the two flags, and their
select fanout:

.. code-block:: text

   release   = started & !unset & present & rel_ready & !rel_valid
   skip      = started & !unset & !present & lost_flag
   advance   = release | skip
   P         <= advance ? P + 1 : P
   P + 1     <= advance ? P + 2 : P + 1
   lost_flag <= advance ? lost(P + 1) : lost(P)
   present   <= advance ? bit(P + 1) : bit(P)

``unset`` is the registered return to unset, which takes effect at the end of the cycle.
``bit(x)`` is the presence bit of slot x taken from the presence window, with this cycle's
bitmap write applied, and 0 while the window does not hold the word of x. It and
``lost(x)`` are computed for P and P + 1 in parallel from registered state: P and
P + 1, the window, the heads and ``ahead`` flags, the registered history entries and the
claims. The presence and loss paths into the loop's registers read no bitmap. They hold the
local select of the presence bit, the four head compares, the timeout compares and the
claim matches. The only bitmap read that still reaches a loop register is the claim
check's, through the select of a jump of P (section Release loop timing).

A claim that sets or lowers P loads P and P + 1 from the claimed slot and ``present`` with
0, and a return to unset loads P with 0, P + 1 with 1 and ``present`` with 0. An accepted
claim's bit is clear, so ``present`` still equals the bitmap bit at P. Both moves happen
only before the start. P + 1 is kept in its own register, so no incrementer stands before
the compares for P + 1. For slot x,

.. code-block:: text

   lost(x) = !claimed(x) & ((any passed(x) & all (passed(x) | overdue(x))) | any far(x))

where ``passed`` means the carrier's head is ``ahead`` and ahead of x, ``overdue`` means the
carrier's history entry is valid and its leading head was ahead of x, and ``far`` means a
head lies at least ``15 W / 16`` ahead of x. ``claimed(x)`` matches the slot index against
the held and stale claims and against every lane's pending claim request. A lane holds its
request in flops until the ack, so this covers the claim being picked and the claim in the
check stage, and P waits at a slot whose claim is decided in the same cycle.

The egress sees a release one cycle late, because ``rel_ready`` is registered, so no release
follows another in the next cycle. A record takes 33 cycles, so this costs no throughput.

A skip adds one to the lost count and to ``lost_before``, which saturates at 63, is sent with
the next release and is then cleared. The counts are taken from the registered skip, which
keeps the fanout of ``advance`` small. The ``lost_before`` loaded with a release includes the
registered skip of its own decision cycle, so a skip directly ahead of a release is sent with
it.

Presence window
~~~~~~~~~~~~~~~

The bitmap is read as ``W / 32`` words of 32 bits, word k holding slots 32k to 32k + 31. The
loop takes presence from a window of two word registers placed beside it, which hold the
word of P and the word after it. Word k is always kept in register k mod 2, so the 64
window bits are indexed by the low six bits of the slot. ``bit(x)`` is a 32:1 select by
x[4:0] in each register and a 2:1 select by x[5]. When P moves into word k + 1, the
register that held word k is next loaded with word k + 2, and nothing is shifted. Word
indices count modulo ``W / 32``, so word 0 follows the last word.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - ``window_word[0..1]``
     - 2 x 32
     - bitmap word k, with k mod 2 equal to the register's index
   * - ``window_tag[0..1]``
     - 2 x 4
     - k / 2 of the word held
   * - ``window_valid[0..1]``
     - 2 x 1
     - the register holds a copy
   * - ``fetch_word``, ``fetch_read_valid``
     - 5 + 1
     - word in the read stage
   * - ``fetch_half[0..1]``
     - 2 x 32
     - words ``fetch_word[3:0]`` and ``fetch_word[3:0]`` + 16, one from each half of the bitmap
   * - ``fetch_land_word``, ``fetch_land_valid``
     - 5 + 1
     - word in the land stage
   * - ``clear_valid``, ``clear_slot``
     - 1 + 10
     - the due clear (section Presence set)

Widths are given for ``W`` = 1024. At 512 slots the tags and word indices lose a bit and each
half of the bitmap holds eight words.

Words reach the window through a fetch pipeline of three one-cycle steps:

1. Issue. The word of P, or else the word after it, that the window does not hold and the
   pipeline does not carry is loaded into ``fetch_word``. At most one word is issued per
   cycle. The issue reads the P register and the tags, not the decision, so it adds no load
   to ``advance``.
2. Read. Each half of the bitmap selects its word at ``fetch_word[3:0]`` with a 16:1 select,
   and ``fetch_half`` loads both.
3. Land. The half chosen by ``fetch_land_word[4]`` is loaded into window register
   ``fetch_land_word[0]``, with its tag and valid bit. The land is dropped when its word is
   no longer the word of P or the word after it.

The read starts from ``fetch_word``, a register that changes only at an issue, so the
bitmap read has a whole cycle from a settled address and no path from the loop.

The two words that P needs have different parities, so a land can only replace a word that
P no longer needs. Without the drop, a word issued before a jump could land after it and
replace a word of the new P.

In normal operation P enters word k at an edge, word k + 1 is issued in the next cycle and
lands at the end of the third. It is first read when P reaches 32k + 31, at least 31 cycles
after that edge, so the fetch has about 28 cycles to spare.

A jump of P (the first header, or a lowering before the start) invalidates nothing, because
the window's words stay exact copies and their tags say which words they are. If the new P
lies in held words, nothing is fetched. Otherwise the word of P and the next word are issued
in consecutive cycles, and both have landed by the end of the fourth cycle after the jump.
The start is registered only in a cycle in which the window holds both words, so
``present`` has been loaded from the window before the first decision. From the start on the
window holds the words of P and of P + 1 at every edge. After P enters a word, the word after
it is missing for three edges, while P needs it only 31 advances later. The slot at a new P
is the one whose claim moved P, and it stays held until that fragment completes or fails.
The start's wait of up to four cycles therefore delays no release or skip, unless the lane's
soft reset drops that claim within those cycles.

A return to unset and ``rst_n`` clear the valid bits of the window and of both pipeline
stages, because a read in flight may have taken the bitmap before it was cleared. The first
header after a return to unset refills the window as above. A clear that is due is still
written, over a bit that is already clear.

Every register that holds or loads a copy of a bitmap word takes the bitmap write of the
cycle when the write falls in its word, in the same way as the bitmap:

- each valid window register, matched by its tag and index,
- both ``fetch_half`` registers as they load, matched against the words they read, since
  they read the bitmap as it stood at the start of the cycle,
- the window register that a land loads, matched against ``fetch_land_word``,
- ``present``, through ``bit(P)`` and ``bit(P + 1)``, matched against P and P + 1.

Each valid copy therefore equals its bitmap word at every edge, and a word in the pipeline
misses no write made after its read began. A set at P reaches ``present`` at the edge that
writes it, so the ingress latency of section Latency is unchanged. A clear never falls on P
or P + 1, but the window applies it like a set, so that one rule covers every copy.

Release controller assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window, its bypasses and the late clear add rules that no port shows. The testbench
asserts each of them at every ``clk`` edge while ``rst_n`` is high:

.. list-table::
   :header-rows: 1

   * - property
     - rule
   * - window copy
     - each valid window register equals the bitmap word named by its tag and index
   * - fetch copy
     - while the land stage is valid, each ``fetch_half`` register equals the bitmap word that it read
   * - window ready
     - while releases have started, the window holds the word of P and the word of P + 1
   * - presence at P
     - ``present`` equals the bitmap bit at P
   * - claim read
     - while a claim is in the check stage, the bit read in its pick cycle equals the bitmap bit of its slot
   * - P + 1
     - the P + 1 register equals P + 1
   * - fetch issue
     - a word is issued only when the window does not hold it and the pipeline does not carry it
   * - land
     - a land loads only the word of P or the word after it
   * - clear timing
     - ``clear_valid`` equals the previous cycle's ``rel_valid``, and ``clear_slot`` the slot index of its ``rel_seq``
   * - clear target
     - a clear finds its bit set, unless a return to unset took effect in its ``rel_valid`` cycle
   * - clear position
     - while the pointer is set, a clear falls neither on P nor on P + 1
   * - clear against set
     - no held claim and no set in the set register has the slot index of a due clear
   * - stale bit
     - a claim with the slot index of a released slot whose bit is still set is refused as late or overrun
   * - behind P
     - every set presence bit belongs to a slot at or ahead of P and less than ``W`` ahead of the base, except that of the last released slot until its clear, and no bit is set while the pointer is unset
   * - set wait
     - a set held back by a clear is written in the next cycle, unless a return to unset or the lane's soft reset withdraws it

Return to unset
~~~~~~~~~~~~~~~

Each lane keeps whether its last claim was a restart claim, one refused

- as late and lying more than ``W`` behind the base, or
- as overrun and lying more than ``W`` ahead of the base, in a cycle with ``started`` high
  and no ``ahead`` flag set.

An ok completion of such a claim counts towards a restart. Two such completions in
succession over all lanes, with no ok completion of an accepted claim between, return
the pointer to unset, clear the bitmap, the heads, the history and the skews, and mark the
held claims stale. The return also invalidates the presence window (section Presence
window).

The overrun case is for a stream that returns between ``W`` and 32,767 slots ahead of the
base after every carrier has faded. Refused fragments move no head, so without it the stream
stays refused until its numbers lie more than 32,767 ahead and appear behind, up to
(32,768 - ``W``) x 36 cycles at full load, 11.4 ms at ``W`` = 1024. In that case P has
passed every head and waits at an absent slot. With no ``ahead`` flag set, neither loss rule
can hold and no presence bit lies ahead of P except after a lane's soft reset (section
Heads, history and skew), so nothing but an accepted claim could move P again. Such a window
of a reset carrier is dropped by the return, as by any other.

With ``eg_ready`` held low at full load the window fills and every later fragment is an
overrun, in succession and with none accepted, for as long as the stall lasts, and with a
lag of 80% of the window the leading carrier overruns from about 0.2 ``W`` x 36 cycles into
the stall. None of these counts, whatever the skew, while the stall is shorter than
(32,768 - ``W``) x 36 cycles at full load with consecutive numbers (11.4 ms at ``W`` = 1024).
P cannot pass a present slot while the egress takes no record, and each present slot keeps
the head of its carrier at or ahead of it unless that lane is soft reset, so an ``ahead``
flag stays set until P has released the window. The first count is therefore only possible
once P has passed every slot that the stall held. A distance alone could not do this, since
the overruns move further ahead at one slot every 36 cycles for as long as ``eg_ready`` stays
low. After a longer stall the carriers' numbers lie more than 32,767 past the base and look
late, and the late case of a restart fragment returns the pointer to unset, which drops the
held window's present slots.

Before the start no ``ahead`` flag is set while the first accepted header is still being
stored, and a return to unset there would only delay the start. ``started`` keeps overruns
out until releases have started.

A stall longer than the window's time at full load (``W`` x 36 cycles, 369 us) can leave the
carriers more than ``W`` ahead once P has released the held window. The pointer then returns
to unset after two more fragments instead of waiting 11.4 ms for the numbers to wrap, and
the records already released are still sent.

Egress
------

When ``rel_valid`` arrives while the egress is idle, the read of word 0 is issued in the
same cycle, decoded from ``rel_seq``, so that the first payload word reaches the output flops
five edges after ``rel_valid`` rose. The egress buffers up to four 64-bit words and issues a
read only while buffered and outstanding words number fewer than four. One metadata read per
record fetches the status word. A slot stays in hold until its eighth bank read and its
metadata read have returned.

``rel_ready`` is registered. It is high when no next record is held and the current record
has at most six words left to send, and low in the cycle after ``rel_valid``. The next
record's first word then follows the status word with no gap, so a record takes 33 cycles.

``eg_ready`` passes through a two-flop synchronizer. While the synchronized level is low
the output flops take no new word, and buffered words wait. ``eg_data`` and ``eg_valid``
come straight from the output flops, the last flops before the pads. ``eg_clk`` is ``clk``
inverted and delayed by ``rsq_delay_line`` (an inverter and two ``sg13g2_dlygate4sd3_1``,
about 1.4 ns at slow, 0.9 ns at typical and 0.6 ns at fast) and sent through the same pad
type as the data.

SPI
---

The SPI block counts the rising edges of a frame, shifts in the command byte and the write
data, and passes each request to the core clock by a toggle through ``rsq_sync``. The
toggles, the address and the write data outlive the frame reset, because the core side
samples them after ``spi_cs_n`` has risen. For a read the toggle is sent after the address
byte, the core loads the register's value into a held register and
returns an acknowledge toggle, and the SPI side loads the read data into its shift register
at the 16th rising edge once the synchronized acknowledge matches.

``spi_miso`` comes straight from the top flop of that shift register, so each bit is
launched on the rising edge before the one at which the host samples it. With the falling
edge as launch, the 16 ns output budget would leave only 4 ns of the half period for the
clock tree, the flop and a pad driving 10 pF, which no output pad meets. From the rising
edge the whole 40 ns period is available. ``spi_miso`` leaves through a 16 mA pad.

Clocks and resets
-----------------

All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
     - reset
   * - ``clk``
     - pad, north
     - 10 ns in ``func``, 40 ns in ``shift``
     - lanes after the FIFO, crossbar, bank ports, metadata port, release, egress, registers, SPI handshake
     - ``rst_n`` through ``rsq_reset_sync``
   * - ``rx0_clk`` to ``rx3_clk``
     - pads, west (0, 1) and south (2, 3)
     - 10 ns, up to 1% faster than ``clk``
     - capture flops, packer, FIFO write side of their lane
     - ``rst_n`` and not the lane's ``CONTROL`` bit, through the lane's ``rsq_reset_sync``
   * - ``spi_sclk``
     - pad, north
     - 40 ns, only during a frame
     - SPI shift register, bit counter, read handshake synchronizer
     - ``rst_n`` and ``spi_cs_n``, asserted and released asynchronously
   * - ``eg_clk``
     - generated from ``clk`` on its output port
     - as ``clk``
     - none inside the chip
     - none

In test mode the ``rxN_clk`` and ``spi_sclk`` registers are switched onto ``clk`` by
``rsq_clock_mux`` cells, and every reset synchronizer and the SPI reset are bypassed to
``rst_n``.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - lane FIFO
     - ``rxN_clk`` to ``clk``
     - Gray pointers through ``rsq_sync`` in both directions, storage read only behind the synchronized write pointer
   * - SPI write
     - ``spi_sclk`` to ``clk``
     - toggle through ``rsq_sync`` with address and data held until the next frame's last bit
   * - SPI read
     - both
     - request toggle after the address byte, held read data and an acknowledge toggle synchronized on ``spi_sclk`` during the turnaround
   * - ``eg_ready``
     - pad to ``clk``
     - ``rsq_sync``
   * - reset release
     - ``rst_n`` to each domain
     - ``rsq_reset_sync`` per domain, asynchronous assertion
   * - lane soft reset
     - ``clk`` to ``rxN_clk``
     - register output joined with ``rst_n`` into the lane's reset synchronizer

Clock tree
~~~~~~~~~~

The tree of ``clk`` is built by script before the tree builder runs, from the placed sinks.
It is built for 0.2 ns of slew at every clock pin at slow, which both modes' constraints
state (``set_max_transition -clock_path``). Every sink is reached through the same number of
levels. The branches still carry unequal wire, so a balance pass then adds delay where the sinks
come early.

.. list-table::
   :header-rows: 1

   * - part
     - design
   * - root
     - one ``sg13g2_buf_16`` below the ``clk`` pad, under row 3's south halo, since only the pad buffers' two rows lie above row 3
   * - trunk
     - ``sg13g2_buf_16`` repeaters every 300 um, south from the root and then along the row to the top of the tree
   * - branch levels
     - groups of at most four drivers, split along the wider side of their spread and through the widest gap over 40 um, so that no group straddles an SRAM row, each driven by a ``sg13g2_buf_16`` at its centre
   * - free-running leaves
     - at most eight sinks (the Liberty fanout limit) within 100 um, driven by a ``sg13g2_buf_16``. An SRAM's clock pin is grouped by the SRAM's centre like any other sink.
   * - gated leaves
     - each clock gate's registers split into groups of at most three within 50 um, each group with its own copy of the ``sg13g2_slgcp_1`` on the same enable and test enable, since the gate drives less than a buffer and the kit has no larger one
   * - buffer list
     - ``sg13g2_buf_16`` alone, so that every level has the same drive, and ``sg13g2_buf_2`` for the balance
   * - long nets
     - an ``sg13g2_buf_16`` repeater every 500 um on every clock net longer than that, after the test clock mux buffers and before the balance. These are the tree's upper nets, which run up to 1.7 mm round the SRAM rows, and the nets from the carrier pads' buffers to their test clock muxes. The tree builder moves each mux, as it does a clock gate, to the centre of its loads' bounding box, up to 540 um from its pad's buffer. No smaller buffer serves as a repeater
   * - balance
     - passes that time the tree with placement parasitics and put one ``sg13g2_buf_2`` in front of every tree buffer or clock gate whose registers and SRAM clock pins all come more than 0.15 ns before the latest sink of ``clk``, as high in the tree as that holds, for at most 24 passes. Every buffer on the tree counts as a node, the tree builder's long-wire repair buffers included. The clock wires are estimated at 0.5 ohm and 0.17 fF per um, the pair that placed the routed sinks closest to sign-off's extraction
   * - balance on the extraction
     - the same passes again in the ECO stage, at most eight, on sign-off's extraction of the routed database. A node behind a net that spans more than 100 um takes no buffer there, and the pass goes on to the nodes below it, because such a net is routed again once its pins change, and the new route can be more than twice as long. A net that a pass changes is estimated again, and every other net keeps its extracted figures
   * - clock pads
     - an ``sg13g2_buf_4`` at the nearest row to each clock input pad takes the pad's net, and an ``sg13g2_buf_16`` beside it drives the net where the loads lie more than 250 um away. For ``clk`` and ``spi_sclk`` that row is one of the two above row 3. In the ECO stage an ``sg13g2_buf_8`` beside the ``eg_clk`` delay line drives the output pad
   * - test clock muxes
     - each mux's ``clk`` input on the nearest buffer of branch level 4, so that in the shift mode the carrier and SPI registers, which have a tree of about four levels of their own behind the mux, come near the depth of ``clk``'s registers. An ``sg13g2_buf_16`` beside each mux drives the tree below it

The carrier clocks and ``spi_sclk`` reach only their lanes' capture, packer and FIFO write
registers and the SPI shift register, near their pads, and their trees are left to the tree
builder with leaves of at most eight sinks and a buffer every 100 um. The trunk gets no
non-default rule, an SRAM's clock pin is not put on the leaf of its capture registers, and the
egress output registers and the ``eg_clk`` delay line get no branch of their own and join the
leaves nearest to them in the egress strip. These three were asked of the tree and are open.

On the final database of the make signoff of b1b12ad, clk reached its registers and SRAM clock
pins in 3.542 to 3.828 ns at slow, a skew of 0.286 ns, and no pin of the tree exceeded 0.2 ns of
slew at any corner in either mode, the worst being 0.190 ns at slow (run record *make signoff of
the ECO's short-net balance*). The tree step put 26 repeaters on the long clock nets, all
``sg13g2_buf_16`` and all on clock nets in its database, and the ECO stage 985 balance buffers. The pads' core sides read 0.189 ns at slow in the make signoff of
995fc85, since each pad's buffer stands about 100 um from its pin. Repeaters put in by the ECO
stage instead stayed on placement estimates until sign-off and read up to 2.5 times low where
they cross the SRAM rows, so the balance missed (skew 0.353 ns, run record *Clock pad rows and
test clock mux buffers*). A balance buffer at the far end of a long net made the ECO route that
net again, from 95 to 216 fF, and left skew at 0.331 ns and one pin at 0.237 ns, which led to the
100 um rule (run record *make signoff with the tree step's repeaters and the Metal2 gap fill*).
The trials that led to the balance pass and the mux level are in the run record *Clock tree
balance*, and those that led to the balance on the extraction in *Clock balance on the
extraction*.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets every domain together. The minimum lengths are those of *CROWBAR-RSQ
interface*, section Resets. This table lists what each reset must clear and why its length
is enough.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - what it must clear
   * - ``rst_n`` low
     - all
     - Every flop clears asynchronously, so the length only has to cover the reset tree and the flops' pulse width. Nothing waits for a clock edge, so a stopped clock is covered too. 100 ns is ten ``clk`` and carrier periods.
   * - lane ``CONTROL`` bit
     - one lane, both sides
     - The carrier side is reset asynchronously through the lane's reset synchronizer. The core side and the FIFO read side clear synchronously, and the release controller drops the lane's claim on the level. A word already handed to the crossbar drains through bus register, bank buffer and SRAM input register in at most seven cycles, also behind a burst of egress reads. 16 cycles cover all of these twice over.
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter
     - Asserted and released asynchronously, and no ``spi_sclk`` edge comes while it is high. The 80 ns between frames is the interface's frame gap.

While a domain is in reset its port accepts nothing. A carrier side held in reset writes no
entries, so the core side of that lane sees an empty FIFO. The core side of a lane in soft
reset empties the FIFO. A lane soft reset set and cleared over SPI lasts at least one frame,
1.28 us, which is far beyond its minimum.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - timed
   * - ``func``
     - 0
     - 0
     - 10 ns
     - every clock at its period, every port budget, the crossings bounded by maximum delay
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - ``clk`` alone on every flop, 10 ns input and output delay, 1.0 ns minimum
   * - capture
     - 1
     - 0
     - open
     - open item, added to the constraints together with the clock trees

In test mode every flop is on ``clk``, so the scan chains never cross clocks and need no
lockup latch. Sixteen chains start at the ``rxN_data`` pads and end at the ``eg_data``
output flops, so no functional pin carries a test mux. Each chain's first flop is the flop
nearest its scan-in pad, so that the hold delay that the shift mode needs at the pad stands
on a short net. The clock gates' test enable is
``scan_en``. In the capture cycle (``test_mode`` 1, ``scan_en`` 0) the former crossings
become single-clock paths, so that cycle needs a mode of its own. It is added to the
constraints with the clock trees, once the test clock's insertion delays are known.

Floorplan
---------

The floorplan follows the data flow, from the carrier pads on the west and south through the
two channels to the egress pads on the east. The core is an L, because the north-west third
of its width and height is kept free of rows, cells, SRAMs and Metal1 to Metal5 shapes for a
later monitor. TopMetal1 and TopMetal2 may cross that corner. The core is sized by the array
and the utilization alone and centred in the die, which is at least as large as the pad
ring of 22 positions a side needs.

.. code-block:: text

                                   north pads
         +--------------------------+--------------------------------------+
         |                          |   bank 6    |   bank 7    |   meta   |
         |       kept corner        +--------------------------------------+
         |                          |  channel B, release controller,      |
         +--------------------------+  SPI, registers, resets, history     |
   west  | lanes 0, 1 |======== channel B mouth ============================|  east
   pads  | mouths     |   bank 3    |   bank 4    |   bank 5    |          |  pads
         |            |================ channel A ==============|  egress  |
         |            |   bank 0    |   bank 1    |   bank 2    |  strip   |
         |            |      carriers 2, 3 capture strip        |          |
         +------------+-----------------------------------------+----------+
                                   south pads

The sketch is not to scale.

The arrangement, from south to north:

- A strip of at least 60 um holds the capture flops and FIFOs of carriers 2 and 3, next to
  their south pads.
- Row 1 holds banks 0, 1 and 2, west to east, pins up (MX), facing channel A.
- Channel A serves banks 0 to 5.
- Row 2 holds banks 3, 4 and 5, pins down (R0), facing channel A.
- Channel B, above row 2, serves banks 6 and 7, and the metadata SRAM's pins face it. Its
  mouth lies below the kept corner's south edge, and east of the corner it takes the whole
  height up to row 3.
- Row 3 holds banks 6 and 7 and, at the core's east edge, the metadata SRAM, all pins down
  (R0), facing channel B, wholly east of the kept corner. It stands two cell rows below the
  core's north edge, and those rows are kept only under the ``clk`` and ``spi_sclk`` pads, for
  the pads' buffers. A wider strip there was reached from channel B only through the row's two
  10 um halo gaps or over the SRAMs, and the release controller's nets that spread into it
  were routed up to four times their placed length.
- The egress strip runs along the east edge beside rows 1 and 2 and the channels' east
  ends, with the output flops beside their pads and the ``eg_clk`` delay line in the middle
  of the group. The metadata SRAM's pin edge lies at the strip's north end, next to the
  egress, which reads it once per record.
- The release controller's claim check, pointer and loop lie in channel B, between the lane
  mouths that send its claims and the egress that it feeds. Its bitmap, write decoder and
  read multiplexers need about 0.15 mm², more than any strip near the egress holds. When
  global placement was free to spread them over channel A, their wires overflowed it, so a
  soft blockage keeps global placement out of the middle of channel A, and channel B is
  at least 170 um wide against channel A's 110.
- SPI, registers, the release controller's head history and the reset synchronizers lie
  in channel B south of row 3. The north pads' nets pass row 3 on TopMetal1, the only upright
  layer left over the SRAMs, or through the halo gaps between them.
- Lanes 0 and 1 lie along the west pads below the kept corner. The core sides of all four
  lanes, the mouth switch and the channel arbiters sit at the channels' west ends. Each
  channel's bus registers are placed there by script for global placement, which otherwise
  put them at the middle of channel B and ran channel A's bus over row 2.

Each bank port stands in its channel at its bank's pin edge. Every SRAM's pins face a
channel. The outline comes from the larger of two floors (the array with halos, channels
and strips, and 52% utilization of the area left by SRAMs, halos and the kept corner), as
derived in *CROWBAR-RSQ floorplan*, which also gives the die and core sizes, the SRAM
positions and the pad list.

Power grid
----------

- Metal1 follow-pins on the standard-cell rows.
- Metal5 horizontal stripes over the whole core, crossing the SRAMs' Metal4 supply pins
  (``VDD!``, ``VDDARRAY!``, ``VSS!``). They stop at the kept corner.
- A TopMetal1 (vertical) and TopMetal2 (horizontal) mesh with a core ring on both, joined to
  the six VDD and six VSS core supply pads.

Static IR drop must stay within 3% of the supply on each rail, fed at the supply pads. The
design is one level, so that limit is not shared with another level. A project script
checks DC current density in the grid and the supply pads against the kit's limits. The IO
supplies of the output group, which switches 18 pads into 10 pF, take the east side's three
positions and the four east-end positions of the north and south sides.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - margin
   * - SRAM read to capture flop
     - 10 ns, 7.5 ns clock to output at slow
     - about 1.6 ns
   * - release loop
     - about 8.5 ns for every path into the loop's registers
     - about 3 ns in the loop on a quick placement at slow, about 3.5 ns estimated for the loss flags and 4 ns for the window's select, and outside the loop 3.7 ns for the fetch's bitmap read and 0.7 ns for the claim check's
   * - carrier inputs
     - 4.5 ns max, 1.0 ns min to ``rxN_clk`` at the pins
     - about 5 ns setup, hold limits the carrier clock insertion delay to about 0.8 ns
   * - egress outputs
     - 4.0 ns setup, 1.0 ns hold to ``eg_clk``, 10 pF
     - 1.1 ns setup and 2.5 ns hold at slow, 0.9 ns and 3.3 ns at fast
   * - SPI output
     - 16 ns to ``spi_sclk``, 10 pF, launched on the rising edge
     - about 17 ns at slow
   * - lane FIFO rate
     - 1/4 of the carrier rate written, up to 1 per cycle read
     - 3.96 times the needed rate, read stalls of up to about 20 cycles
   * - release latency
     - 6 core cycles, decision to first word
     - none, 6 by construction
   * - throughput
     - 1 record per 33 cycles against 1 fragment per 36
     - 9%, 7% with carriers 1% fast
   * - egress drain rate
     - 1 fragment per 32 cycles
     - missed, 1 record per 33 cycles, because the status word goes out on the same 16-bit port after the 32 payload words
   * - skew tolerance
     - ``W`` x 36 cycles, 369 us at ``W`` = 1024
     - far rule at 15/16 of the window, 346 us usable
   * - egress stop
     - 12 words after an ``eg_ready`` fall
     - at most 3 words
   * - SPI read turnaround
     - 8 bits, 320 ns
     - 5 ``spi_sclk`` edges, 200 ns
   * - cells
     - about 31,000
     - about 31,900 at ``W`` = 1024
   * - area
     - SRAMs 2.19 mm², cells 0.52 mm² synthesized
     - 52% of the free L, see *CROWBAR-RSQ design review*, R18

The margins are hand estimates from the kit's Liberty tables (standard cells, pads and the
SRAMs' own slow, typical and fast views), made before placement, except where a placement
is named. Signoff timing on the routed design replaces them.

SRAM read path
~~~~~~~~~~~~~~

The kit gives 7.27 to 7.47 ns from the SRAM clock to ``A_DOUT`` at slow, depending on load.
With 5% derate (0.37 ns), 0.3 ns uncertainty, about 0.15 ns setup and 0.1 ns of wire, about
1.6 ns is left. That leaves no room for logic, so the capture register sits at the macro
pins and the read data crosses the channel only in the next cycle. Its clock gate delays the
capture clock slightly, which helps setup. The clock skew between a macro and its capture
flops must stay well below this margin.

Release loop timing
~~~~~~~~~~~~~~~~~~~

From 10 ns we take 0.3 ns uncertainty, 5% derate and the scan flop's extra setup, which
leaves about 8.5 ns. The loop itself runs from the registered presence bit, loss flag,
``rel_ready`` and ``rel_valid`` through the decision to the selects of the 2:1 muxes of P,
P + 1 and the two flags, about 35 loads. The window adds no load to the decision. On a quick
placement of the design with the 1024:1 reads the loop came to about 5.3 ns at slow.

Each path into those muxes has the whole cycle and now stays beside the loop:

- the presence select for P + 1, about 0.45 ns clock to output, 0.5 ns to buffer the six
  low bits of P + 1 to the window's select, 3 ns for three levels of 4:1 muxes and 0.5 ns
  for the write bypass, about 4.5 ns,
- the loss flags, a 16-bit difference per head and per history entry, its compares, the
  claim matches on the slot index and the and-or of the rule, about 5 ns, now the longest.

The bitmap is read only by the fetch and by the claim check, from registers that the loop
does not drive. Their paths are:

- issue, from P's word bits through a 5-bit increment and the tag and pipeline compares to
  ``fetch_word``, about 2.5 ns,
- read, about 0.45 ns clock to output, 0.8 ns to buffer four address bits to the 320 4:1
  muxes, 2 ns for two levels of 4:1 muxes, 0.5 ns for the write bypass and 1 ns of
  wire within a half of the bitmap, about 4.8 ns,
- land, about 0.45 ns clock to output, 1.5 ns of buffered wire for up to 1.5 mm to the
  window, 0.3 ns for the 2:1 and 0.5 ns for the write bypass, about 2.8 ns,
- the write port, from the set and clear registers through the slot mux, the 10-to-1024
  decode and the data mux of each bitmap flop, about 4.5 ns,
- the claim check's read, in the pick cycle, from the pick's lane select through a 4:1 of
  the slot index, the 1024:1 read (about 6.3 ns) and the write bypass, about 8 ns, and in
  the check cycle the result logic from registers to the claim result, ``highest`` and the
  select of P's jump, about 2.5 ns.

Routing costs these spread paths far more than the estimate. The 1024:1 read at
``pointer_plus_one`` was estimated at 6.8 ns and missed setup by 3.42 ns on the routed
layout (run record *Whole sign-off run with pad straps*), so routing added about 5 ns to a
read spread over 1.5 mm. The fetch's read keeps 3.7 ns of estimated margin, and the land
stage crosses the distance with only a 2:1. If the routed read still misses,
``fetch_word`` can be registered once more beside each half, so that the address wire has a
cycle of its own, at the cost of about ten flops and one of the 28 cycles to spare.

These margins are hand estimates, and only a routed run of this structure can confirm them.

With the read in the check cycle, the claim check came to -2.0 ns after clock tree
synthesis at slow (run record *Outline attempts and the release controller's home*), from
``stage_seq`` through the read and the result to P + 1, ``highest`` and P. The read
therefore moved to the pick cycle (*CROWBAR-RSQ design review*, S20).

Carrier inputs
~~~~~~~~~~~~~~

The data and the clock of a carrier enter through the same input pad type (about 0.15 to
0.3 ns at slow), so the pad delays cancel to within the derate. Setup has about
10 - 4.5 - 0.3 - 0.15 = 5 ns, plus the carrier clock's insertion delay. Hold has
1.0 - 0.05 = 0.95 ns, less that insertion delay (test clock mux and tree) and the derate.
The capture flops therefore sit beside their pads on a short local tree, and the carrier
clock's insertion delay to them must stay below about 0.8 ns at every corner.

Egress outputs
~~~~~~~~~~~~~~

The receiver samples on the rising edge of ``eg_clk``, which is the falling edge of ``clk``
at 5.0 ns plus the delay line. Data and clock leave through the same 16 mA pad type into
10 pF (about 4.3 ns at slow and 1.8 ns at fast). The delay line must be fed from the same
clock branch as the output flops, so that the common delays cancel up to the derate.

.. list-table::
   :header-rows: 1

   * - corner
     - data (late)
     - ``eg_clk`` edge (early)
     - setup slack
     - hold slack
   * - slow
     - 1.05 x (0.44 + 4.3) = 4.98 ns
     - 5.0 + 0.95 x (1.4 + 4.3) = 10.42 ns
     - 10.42 - 4.0 - 0.3 - 4.98 = 1.1 ns
     - 10 + 0.95 x 4.74 - (5.0 + 1.05 x 5.7) - 1.0 - 0.05 = 2.5 ns
   * - fast
     - 1.05 x (0.17 + 1.8) = 2.07 ns
     - 5.0 + 0.95 x (0.6 + 1.8) = 7.28 ns
     - 7.28 - 4.0 - 0.3 - 2.07 = 0.9 ns
     - 10 + 0.95 x 1.97 - (5.0 + 1.05 x 2.4) - 1.0 - 0.05 = 3.3 ns

The figures assume a 50% duty cycle on ``clk``. Each percent of deviation moves the
``eg_clk`` edge by 0.1 ns, which comes off setup when the high phase is short.
Without the delay line the edge would come 5.0 ns after the launch and setup at slow would
fail by about 0.2 ns. A longer line buys setup at slow and costs hold, which has the larger
margin.

SPI output
~~~~~~~~~~

The host samples ``spi_miso`` on the rising edge one period after the launch edge, and the
interface's 16 ns output delay leaves 40 - 16 = 24 ns for the chip. The path takes the
``spi_sclk`` insertion delay (input pad, test clock mux and a local tree, about 1 ns at
slow), the flop's clock to output and the wire to the pad (about 0.6 ns) and the 16 mA pad
into 10 pF (about 4.3 ns), about 5.9 ns, or 6.2 ns with derate. After 0.3 ns uncertainty
about 17 ns remain. The minimum output delay of 0 ns only asks that the new bit does not
reach the pin before the launch edge does, which every path meets.

Lane FIFO rate
~~~~~~~~~~~~~~

A carrier at 1% fast brings one entry per 4 / 1.01 = 3.96 core cycles, and the core side
reads up to one per cycle, so the read side has 3.96 times the needed rate. Each side sees
the other's pointer through two flops, which together cost about two of the eight entries.
A read stall of up to about (8 - 2) x 3.96 = 23 cycles therefore never overflows the FIFO.

The lane stalls reads mainly between its CRC word and its completion, while its last bank
write and its metadata write are finished. The last 64-bit word is complete two entries
before the CRC word, about eight cycles earlier. With four lanes on one bank and the egress
reading the same bank, it can wait up to six cycles for the channel (three other lanes, one
write every second cycle), four behind an egress read burst, and one each in the bus
register, the SRAM input register and the SRAM write, about 13 cycles. The metadata write
starts with the accepted claim and is long done. The stall is therefore about five cycles,
against a budget of 20.

Release latency
~~~~~~~~~~~~~~~

The release decision is made in cycle t. The bank read has priority over writes, so the path
is the same from every bank.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - decision, ``rel_valid`` registered at the end of the cycle
   * - t + 1
     - read of word 0 decoded from ``rel_seq``, routed to the bank port, SRAM input register loaded
   * - t + 2
     - SRAM read at the end of the cycle
   * - t + 3
     - ``A_DOUT`` valid, captured at the pins at the end of the cycle
   * - t + 4
     - read data on the channel's OR bus, registered in the egress buffer
   * - t + 5
     - first payload word selected into the output flops at the end of the cycle

The first word is in the output flops five edges after ``rel_valid`` rose, at the end of the
sixth cycle counted from the start of the decision cycle, which meets the limit of 6 with no
cycle to spare. The metadata read is not on this path.

Throughput
~~~~~~~~~~

Full load is one fragment per 144 carrier cycles on each of four carriers, one per 36 core
cycles for the group. A record takes 32 payload words and a status word, 33 cycles, when the
look-ahead ``rel_ready`` lets records follow without a gap. The egress is therefore 36 / 33 =
1.09 times faster than the group, and 35.6 / 33 = 1.08 times with every carrier 1% fast.
While full load goes on, the spare rate (1/33 - 1/36) drains a backlog by one slot every 396
cycles, so 100 slots waiting behind a stall take about 40,000 cycles (0.4 ms) to clear.

The required drain rate of one fragment per 32 core cycles is missed by one cycle per record
(3%), because the status word goes out on the same 16-bit port after the 32 payload words.
At the required rate a backlog would drain by one slot every 288 cycles instead of 396.
Full-load throughput is met either way.

Window and skew
~~~~~~~~~~~~~~~

At full load slots advance one per 36 core cycles, so the window of ``W`` slots holds
``W`` x 36 = 36,864 cycles, 369 us at ``W`` = 1024. A carrier that lags by L cycles puts the
leading head about L / 36 slots ahead of P. The workload's lag of 80% (29,491 cycles,
295 us) places it about 819 slots ahead. That leaves 141 slots to the far limit of 960 and
205 to the overrun limit, which is counted from the base and so a few slots further. The far
rule caps the usable skew at 15/16 of the window, 346 us.

The lagging carrier's skew measures 28 or 29 samples, so its timeout (28 + 7 + 2 = 37 samples
or more with the reset ``GUARD`` of 2) is clamped to ``C`` = 36 samples (369 us). It is
overdue only when the leading head stood ahead of its slot 36 samples ago, and its fragments
arrive about 28.8 samples after the leading head passed them, about 7 samples (70 us)
inside. When a lagging carrier fades, the far rule moves the pointer once the leading head
is 960 slots ahead, 64 slots before the healthy carriers would overrun. The base can then
lie a few slots more than 15 ``W`` / 16 behind the leading head, because P waits at present
slots for the egress and the egress holds the record before P. The fragments that follow a
gap in the numbers are also looked up before the first of them is marked present, so neither
the head nor P has moved for them. The far rule therefore holds the window only while the
healthy carriers' numbers run on without a gap of ``W`` / 16 - 8 or more, 56 numbers at
``W`` = 1024. Behind a longer gap later fragments can lie ``W`` or more ahead of the base and
are refused as overruns until P has caught up or the faded carrier is overdue.

Egress stop and SPI turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an ``eg_ready`` fall the synchronizer output falls at the second or third ``clk``
edge, and from the next edge on the output flops take no new word. At most three words are
loaded after the fall, against a limit of 12.

In a read frame the address byte ends at the 8th rising edge of ``spi_sclk``, which toggles
the request. The toggle passes the core side's synchronizer within three ``clk`` edges,
where the register is read and held and the acknowledge toggles, within about 30 ns of the
8th edge. The acknowledge is taken by the SPI side's synchronizer at the 9th and 10th edges.
The read data is loaded at the 16th edge, so five ``spi_sclk`` edges (200 ns) remain.

Cells and area
~~~~~~~~~~~~~~

``WINDOW_SLOTS`` is the sizing parameter, a power of two, 1024 by default and 512 at least.
Each slot costs about four cells (its presence flop, its share of the read mux and its set
and clear gates), so 512 slots save about 2,000 cells. The history scales with ``C``, about
17 flops per sample. Bank rows stay 10 bits wide at 512 slots and the SRAMs keep rows to
spare. The first synthesis came to about 31,900 standard cells at 1024 slots, not counting
the buffers that ABC adds and the floorplan step removes. That is nearer 31,000 than 512
slots would come, so ``WINDOW_SLOTS`` stays 1024.

The eight 1024x64 SRAMs take 0.264 mm² each and the 1024x16 SRAM 0.080 mm², 2.19 mm² in
all. The synthesized cells take about 0.52 mm², against the 0.9 mm² that the first version
of this specification assumed.
At 52% they need a free L of about 1.0 mm², less than the outline that the array needs
leaves, so the array and not the cells sets the outline. *CROWBAR-RSQ floorplan* gives the
outline and the measured utilization.

Latency
-------

The release decision is not visible at a port. The testbench bounds the release latency
from the carrier port, as *CROWBAR-RSQ interface*, section Release latency, describes, and
subtracts the ingress latency L\ :sub:`in`. L\ :sub:`in` is the fewest core cycles from the
``rxN_clk`` edge that samples a fragment's last nibble to the ``clk`` edge that registers
``rel_valid`` for that fragment, with nothing contending and P waiting at its slot. It is
8 core cycles, reached when a ``clk`` edge follows the carrier's edge closely:

.. list-table::
   :header-rows: 1

   * - core cycles
     - unit
     - register stage
   * - 0
     - lane
     - capture flop samples the last nibble on ``rxN_clk``
   * - 1
     - lane
     - packer writes the last entry and its write pointer on ``rxN_clk``, and the first synchronizer stage takes the pointer on the ``clk`` edge just after
   * - 2
     - lane
     - second synchronizer stage
   * - 3
     - lane
     - FIFO read into the word register
   * - 4
     - lane
     - CRC register takes the last word
   * - 5
     - lane
     - ``done_valid`` rises, and cycle t begins
   * - 6
     - release
     - completion registered for the presence set
   * - 7
     - release
     - presence bit written and the registered presence bit at P loaded
   * - 8
     - release
     - ``rel_valid`` registered at the end of the decision cycle t + 2

The egress then loads the first payload word into the output flops five edges after
``rel_valid`` rose, so the decision takes 6 cycles to the first word, counted from the start
of the decision cycle. The testbench's figure is the port-level time less L\ :sub:`in`,
which is those five edges plus up to one cycle of synchronizer phase, so it reads at most 6.

Verification
------------

The reference model and the self-checking testbench are written from *CROWBAR-RSQ
interface* alone. The release protocol is also model-checked in two small Murphi models,
one of the messages between lanes, release controller and egress and one of the pipeline
cycle by cycle, which ``make model`` runs outside CI. Their properties, what they leave out
and their findings are described in *Model checking of the release protocol*. The testbench
has these runs. A run that names two tests runs the second after a chip reset.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - full load on all four carriers with carrier 3 lagging by 80% of the window from the start, and every figure below
   * - ``fast_carrier``
     - one carrier 1% faster than ``clk`` at full load, no drops
   * - ``idle_lag``
     - idle gaps between packets at low load and one carrier lagging by 20 us, then by 35 us with that carrier last before a gap, no loss
   * - ``ready``
     - ``eg_ready`` low in mid-record with the window full, then a fall in every word position of a record, and a stall at full load with one carrier lagging by 80% of the window that must not return to unset
   * - ``resets_midfragment``
     - lane soft reset and ``rst_n`` in mid-fragment at full load, relock within the framing bound
   * - ``rst_midtraffic,crc_start,pointer_unset``
     - ``rst_n`` at an arbitrary sequence number in mid-traffic, a start with one carrier lagging, and a skew scan restarted by the first sample after ``rst_n`` while the two leading heads are one slot apart, then headers that fail their CRC before the start: a first header between W + 100 and 20,000 behind the good stream at full load, after which only the fragments refused while it was held may be lost, a header that lowers P and one that raises the highest number, neither of which may change P, the loss count or the acceptance of a later header, then the only accepted header taken back by a failed CRC, a cut after 20 to 140 nibbles and its lane's soft reset about 70 nibbles in, after each of which ``STATUS`` bit 0 must read 0 and ``POINTER`` 0, and a short stream from the same number must be delivered
   * - ``spi``
     - first frame after ``rst_n``, reset values, read-back, clear rules, ``LOST_HIGH`` read before any read of ``LOST_LOW``, an access in the first cycle after each reset
   * - ``window_edges,late_lag``
     - late, duplicate and overrun fragments, sequence wrap, carrier fade and recovery, CRC errors, hunt and relock, presence sets swept over the read and land of a window fetch, a header one window ahead of a slot in the cycles after its release, a stream that returns 3000 slots ahead after every carrier faded, and a return to unset while a whole bitmap word is stored, whose slot indices the new stream takes again, then a carrier measured at a skew of 0 that lags by 10,000 cycles at full load, which must read unmeasured after its first late fragment, be measured at the new lag one clamp later, have 46 to 64 fragments refused as late and none after them
   * - ``reset_min``
     - every reset at its minimum length, alone and together, from a random state and in each phase of a carrier-to-core transfer
   * - ``random`` (seed 1)
     - random traffic with lags, gaps, duplicates, bank contention and ``eg_ready`` toggling
   * - ``protocol``
     - the counterexamples of the Murphi models, a return to unset in the cycle of a release, and a window that waits longer than every timeout after a lane soft reset
   * - ``framing``
     - the hunt's bounds, two rounds of failed checks and phase steps of 1, 3 and 6 nibbles

In sign-off's run of its bench, coverage and mutant checks with these runs, the mutant check
caught 26 of 30 mutants over all modules and 18 of 20 in control logic, and the coverage check
measured 99.5% of lines and 99.1% of branches. Six survivors are understood:

- The SPI acknowledge synchronizer's second stage without reset is refilled by the first two
  edges of every frame before it is read.
- The SPI data shift register without reset holds five bits, and every frame shifts in its
  data bits before the last edge takes them.
- The presence bit's hold before the start, inverted, sets ``present`` wrongly only while the
  window lacks the word of P. The start waits until the window holds the words of P and
  P + 1, and ``present`` is loaded from the window in every cycle that it holds the word of P,
  so no release sees the wrong value. Only the presence-at-P assertion does, and the mutant
  runs do not carry it (by the reasoning above this mutant breaks it after the first header,
  and it survived).
- The metadata arbiter's order among lanes that request in one cycle never reaches a pin.
- A stale claim of lane 2 needs a second return to unset within one fragment time of the
  first, which the reference model does not judge.
- An egress record entry whose metadata valid bit (``entry_meta_valid``) is left set by the
  entry's next release changes no output. The metadata read is served first at its port, so
  it returns a fixed four cycles after ``rel_valid`` and sets the bit again. Until then the
  slot stays held by its bank reads, whose eighth returns at least ten cycles after
  ``rel_valid``, and the status word, which waits for the bit, is due at least 32 cycles
  after the first payload word. Neither the holds nor ``eg_data`` can differ, so no test at
  the ports or registers can catch it.

The ``LOST_HIGH`` case of ``spi`` catches a copy of the upper half on a read of another register
only while the unreset sample register holds a value other than 0, as in sign-off's mutant
runs, which start every register at all ones. From zeros such a copy shows only after 65,536
lost slots, which no run reaches.

Sign-off figures
----------------

The design signs off as one level, ``crowbar_rsq``, at the kit's slow, typical and fast
corners. The self-checking testbench prints these figures, and sign-off holds them to the
limits in the last column.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - limit
   * - ``FIGURE full_load_drops``
     - ``workload``
     - fragments dropped or lost at full load on all four carriers, one carrier lagging by 80% of the window
     - 0
   * - ``FIGURE full_load_throughput_pct``
     - ``workload``
     - delivered over offered fragments after draining, in percent
     - at least 100
   * - ``FIGURE release_latency_max``
     - ``workload``
     - longest release latency by the port-level method of section Latency, in core cycles
     - at most 6
   * - ``FIGURE ready_stop_words``
     - ``workload`` or ``ready``
     - most words sent after an ``eg_ready`` fall
     - at most 12
   * - ``FIGURE cycles``
     - ``workload``
     - core cycles of the run
     - none

Our own scripts measure the utilization of the L, the empty kept corner, clock
skew and insertion delay, scan shift through every chain, the four-state reset simulation,
current density and the pad and floorplan rules.
