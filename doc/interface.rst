CROWBAR-RSQ interface
=====================

CROWBAR-RSQ takes 64-byte fragments from four carrier modems, stores each payload by its
bonding sequence number and delivers the payloads in sequence order on a 16-bit egress port.
This note defines what is seen at the pins and in the registers, precisely enough to build
a reference model and a self-checking testbench from it. Internal structure is described in
the specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WINDOW_SLOTS`` (W)
     - 1024
     - reorder window in fragments, with slot index ``seq mod W``
   * - sample period (T\ :sub:`s`)
     - 1024 core cycles
     - resolution of the arrival history and of every timeout
   * - clamp (C)
     - W x 36 / 1024 = 36 samples
     - longest timeout, the window's time at full load
   * - far limit
     - 15 W / 16 = 960 slots
     - head distance that declares the slot at the pointer lost

Ports
-----

All ports are 3.3 V pads. Directions are seen from the chip.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - \-
     - core clock, 100 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 puts every flop on ``clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``rxN_clk`` (N = 0..3)
     - in
     - \-
     - forwarded carrier clock, 100 MHz, up to 1% faster than ``clk``
   * - ``rxN_valid``
     - in
     - ``rxN_clk``
     - nibble valid
   * - ``rxN_data[3:0]``
     - in
     - ``rxN_clk``
     - nibble, bit 3 most significant (scan inputs in test mode)
   * - ``eg_clk``
     - out
     - \-
     - forwarded egress clock, ``clk`` inverted and delayed
   * - ``eg_data[15:0]``
     - out
     - ``eg_clk``
     - egress word (scan outputs in test mode)
   * - ``eg_valid``
     - out
     - ``eg_clk``
     - egress word valid
   * - ``eg_ready``
     - in
     - async
     - receiver ready, level sensitive
   * - ``spi_sclk``
     - in
     - \-
     - SPI clock, 25 MHz at most, runs only while ``spi_cs_n`` is low
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changes after the rising edge
   * - ``irq``
     - out
     - ``clk``
     - interrupt, active high, level

Carrier ports
-------------

Each carrier sends fragments of 144 nibbles with ``rxN_valid`` high, sampled on the rising
edge of ``rxN_clk``. Bytes are sent in order, each byte high nibble first. A fragment holds
36 words of 16 bits (word k is bytes 2k and 2k+1, byte 2k in bits 15:8):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0
     - ``seq[15:0]``, the bonding sequence number
   * - 1
     - ``{end, length[6:0], reserved[7:0]}``. The length is the number of payload bytes that carry data (1 to 64), and end marks the last fragment of a packet.
   * - 2 to 33
     - payload bytes 0 to 63
   * - 34, 35
     - frame check sequence ``FCS[31:16]``, ``FCS[15:0]``

The FCS is a CRC-32 with polynomial 0x04C11DB7, processed most significant bit first (bit 15
of word 0 first), with the register preset to all ones. The FCS is the complement of the
register after words 0 to 33. A fragment passes when the register after all 36 words equals
0xC704DD7B. The reserved byte is carried in the check and otherwise ignored.

Fragments of one carrier are in sequence order, not necessarily consecutive. Full load is
back-to-back fragments with ``rxN_valid`` held high. Valid may fall only between fragments,
and a fall inside a fragment abandons it. A fall with fewer than four nibbles of the fragment
left may instead complete it with the missing nibbles filled in, and it is then checked like a
whole fragment. A carrier clock may stop once it has sampled ``rxN_valid`` low on two rising
edges after a fragment's last nibble.

Framing
~~~~~~~

A lane frames fragments by count. The first valid nibble after ``rxN_valid`` was low starts a
fragment, and the lane is then locked. After ``rst_n``, after its soft reset, or after two
failed checks in a row, a lane hunts. While hunting it tries phases of the 144-nibble period
one after another, and locks on the first phase whose fragment passes its check. Each trial
after a failure alternates between a new phase (the previous new phase plus one nibble) and
the last phase that passed a check, if there is one. Each switch waits for the next start
of the other phase, so a trial costs up to three fragment times. An unchanged stream
therefore relocks within three fragments, and any stream within 432 fragment times. A valid
rise always overrides the hunt. A hunting lane claims no slot and moves no head, and the fragment on
which it locks is not stored. A fragment whose nibbles stop for 32 core cycles is abandoned
and its slot is freed.

Acceptance
----------

Sequence arithmetic is serial on 16 bits. A number a is ahead of b when
(a - b) mod 2\ :sup:`16` lies in 1 to 32767. The expected pointer P is the next sequence
number to release. The base is the oldest slot that the egress still reads, else P. A
record's hold ends before the egress takes the next record.

A locked lane looks up the slot as soon as it has received word 1. The fragment is accepted
when all of these hold, and is otherwise dropped and counted in the first class that applies:

.. list-table::
   :header-rows: 1

   * - test
     - class
   * - ``seq`` is not behind P
     - late
   * - ``seq - base < W``
     - overrun
   * - the slot's presence bit is clear, no other lane holds the slot index and the egress does not hold it
     - duplicate

An accepted fragment is stored. Its slot is marked present once its CRC has passed and its
payload and metadata are in the SRAMs. P never passes a slot that a lane holds, so the slot
is still ahead of P at that point. A fragment whose CRC fails is dropped and counted as a CRC
error, and its slot stays absent. A refused fragment is still checked, and a failed check
counts in ``CRC_ERROR`` as well. A lane in hunt is not counted.

Start after reset
~~~~~~~~~~~~~~~~~

After ``rst_n`` the pointer is unset. The first accepted header sets P to its sequence
number. Until releases start, a header behind P is not refused as late if it lies less than
W behind the highest accepted sequence number, and if it is accepted P is lowered to it.
Other headers follow the table above with the base at P.

Headers are checked before their CRC is known. When an accepted fragment fails its CRC, is
abandoned or is dropped by its lane's soft reset, before releases start, P and the highest
accepted number are taken again from the accepted fragments that are left, both those stored
and those still arriving: P becomes the lowest of their sequence numbers and the highest the
highest of them. With none left, P is unset again. A bit error in a header therefore costs
only that fragment and the fragments refused while it was held.

Releases start once a fragment of every carrier has been marked present, or C samples after
the pointer was set, counted from the last time it was set while unset. They never start
while a lane still holds the slot at P.

Release and loss
----------------

Each core cycle the controller looks at the slot at P:

- If the slot is present and the egress can take a record, the slot is released and P
  advances.
- If the slot is absent and lost, it is counted lost and P advances with no record.
- Otherwise P waits.

At most one slot is released or lost per cycle. For each carrier the controller keeps its
head (the sequence number of its last fragment that was marked present) and whether that
head is still ahead of P. A head falls behind once P passes it, and stays so until the
carrier delivers again, so an old head never wraps round to look ahead.

Every T\ :sub:`s` the controller records the leading head, the head furthest ahead of P, in
a history of C + 1 samples. A carrier is overdue for slot S when the leading head, as it
stood one timeout of that carrier ago, was already ahead of S. Silence alone therefore
never makes a carrier overdue, and after an idle gap the timeout counts from the time the
traffic passed the slot again.

Slot S at the pointer is lost when no lane holds it and either:

- some carrier's head is ahead of S, and every carrier either has its head ahead of S or is
  overdue for S, or
- some carrier's head is at least 15 W / 16 ahead of S.

The second rule keeps the window from filling behind a carrier that has stopped, as long as
the other carriers' numbers run on without a gap of W / 16 - 8 or more. Beyond a longer gap
fragments can be refused as overruns until the stopped carrier is overdue.

A lane's soft reset puts its carrier's head behind. If no other head is then ahead of P,
neither rule holds and P waits at its absent slot, and the slots that the reset carrier
delivered beyond it stay in the window, until some carrier delivers a fragment ahead of P.
Timeouts alone never move P there, since silence never makes a carrier overdue. The reset
carrier's skew is unmeasured and its timeout is C, so while it stays silent the slot is lost
at the first time when another carrier has passed it and a carrier's head, the reset
carrier's own before its reset included, stood ahead of it C samples earlier.

Skew and timeout
~~~~~~~~~~~~~~~~

When a carrier's fragment S is marked present, its skew is measured as the number of
history samples in which the leading head was already ahead of S (0 to C). A measurement of
0 taken while no other carrier's head is ahead of S says nothing about the lag (the carrier
led, or delivered last before an idle gap) and keeps the previous skew. A carrier's
timeout, in samples, is skew + skew / 4 (integer) + ``GUARD``, at most C. Until a skew has
been measured after ``rst_n`` or the lane's soft reset, the timeout is C.

A fragment refused as late while its carrier's head is behind P makes the carrier's skew
unmeasured again, and a measurement still under way for that carrier is dropped. The
carrier's timeout is then C until its next fragment is marked present and measured. A
carrier sends in order, so a late fragment whose carrier's head is still ahead of P is a
copy sent again, and the skew is kept. A carrier whose lag grows past its timeout is thus
tracked again from its first late fragment. Only the fragments whose slots were lost under
the old timeout are refused as late, and those lost in the first ten core cycles after that
fragment's check, while the overdue decision still follows the old timeout.

Return to unset
~~~~~~~~~~~~~~~

A refused fragment is a restart fragment when it is

- late and lies more than W behind the base, or
- an overrun that lies more than W ahead of the base, while releases have started and every
  carrier's head has fallen behind P.

If two fragments that pass their CRC in succession are restart fragments (refused fragments
between them do not break the succession), and no accepted fragment completes with a good CRC
between them, the stream has restarted. An accepted fragment is judged by the cycle of its
completion, not of its header. The pointer returns to unset, every presence bit is cleared,
the heads, history and skews are forgotten, and releases wait for a new start. Fragments
still being stored then are counted late. Records already released are delivered.

The overrun case recovers a stream that returns more than W ahead after every carrier has
fallen silent. It would otherwise be refused until its numbers lie more than 32,767 ahead
and look late, up to 11.4 ms at full load. With every head behind P, no slot ahead of P can
be lost, and none is present unless a soft reset took its carrier's head away, so P cannot
move until a fragment is accepted. The conditions keep ordinary overruns out:

- While ``eg_ready`` is low for less than (32,768 - W) x 36 core cycles at full load with
  consecutive numbers (11.4 ms at W = 1024), the window that the stall holds has present slots
  ahead of P and their carriers' heads with them, so such a stall never drops that window. A
  longer stall lets the numbers look late, and the pointer returns to unset as for a new
  stream, dropping the held window.
- Before releases start no overrun counts, since the first accepted header may still be
  in flight with no head marked present.

A stall longer than the window's time at full load (W x 36 core cycles) can leave the
carriers more than W ahead once P has passed the held window. The pointer then returns to
unset as for a new stream instead of waiting for the numbers to wrap. Records already
released are delivered as after any return to unset.

Egress
------

A record is 33 words on ``eg_data`` with ``eg_valid`` high: payload words 0 to 31 (payload
bytes 2k and 2k+1, byte 2k in bits 15:8), all 32 sent whatever the length, then one status
word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:10
     - ``lost_before``: slots declared lost since the previous record, saturating at 63
   * - 9:8
     - carrier that delivered the fragment
   * - 7
     - end of packet
   * - 6:0
     - length

Records appear in sequence order. A lost slot produces no record. Words are sampled by the
receiver on the rising edge of ``eg_clk``, which comes about the middle of the ``clk``
period after the data change. ``eg_valid`` may go low between any two words and between
records. A record follows the previous one without a gap when it is ready.

``eg_ready`` is synchronized in two stages. After it falls, at most 12 more words are sent.
Sending resumes within four ``clk`` cycles after it rises, with no word lost or repeated. A
word is never held on ``eg_data`` with ``eg_valid`` high for more than one cycle.

Release latency
~~~~~~~~~~~~~~~

When the egress holds no record, the first payload word reaches the output flops at most 6
core cycles after the release decision. The decision is not visible at a port, so the
testbench bounds it from the carrier port. For a record whose slot was the one P waited for
while the egress was idle, it measures the core cycles from the ``rxN_clk`` edge that samples
the fragment's last nibble to the ``clk`` edge that loads the first payload word into the
output flops, and subtracts the ingress latency L\ :sub:`in`, the fewest core cycles from
that nibble to the release decision. L\ :sub:`in` is given in the specification.

SPI and registers
-----------------

The SPI port uses mode 0, most significant bit first, with one 32-bit frame per
``spi_cs_n`` low period.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31
     - 1 read, 0 write
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data on ``spi_mosi``, or read data on ``spi_miso``

``spi_miso`` presents each read data bit from the rising edge before the one at which the
host samples it, so a bit is valid for a whole ``spi_sclk`` period after the chip's
clock-to-output delay. Bit 15 is driven from the 16th rising edge (the last turnaround bit).
A write takes effect in the core, and on ``irq``, within 8 core cycles after the frame's 32nd
rising edge. A read returns the register's value sampled during the turnaround. ``spi_miso``
is 0 outside read data. Frames shorter than 32 bits are ignored. ``spi_cs_n`` must stay high
for at least 80 ns between frames.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x5253
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bits 3:0 lane soft reset, one per carrier
   * - 0x02
     - ``GUARD``
     - RW
     - 0x0002
     - bits 5:0 timeout guard in samples
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - bits 3:0 enable the matching ``IRQ_STATUS`` bits
   * - 0x04
     - ``IRQ_STATUS``
     - R/W1C
     - 0x0000
     - bit 0 slot lost, bit 1 fragment dropped (late, overrun, duplicate), bit 2 CRC error, bit 3 a lane entered hunt after two failed checks in a row
   * - 0x05
     - ``STATUS``
     - R
     - \-
     - bit 0 pointer set, bit 1 releases started, bits 5:2 lanes hunting (a lane in soft reset reads as hunting), bits 9:6 skews measured
   * - 0x06
     - ``POINTER``
     - R
     - 0x0000
     - P (0 while unset)
   * - 0x07
     - ``LOST_LOW``
     - R/WC
     - 0x0000
     - lost slots, bits 15:0 (a read copies bits 31:16 into ``LOST_HIGH``)
   * - 0x08
     - ``LOST_HIGH``
     - R
     - 0x0000
     - bits 31:16 as copied by the last read of ``LOST_LOW``
   * - 0x09
     - ``LATE``
     - R/WC
     - 0x0000
     - late drops, saturating
   * - 0x0A
     - ``OVERRUN``
     - R/WC
     - 0x0000
     - overrun drops, saturating
   * - 0x0B
     - ``DUPLICATE``
     - R/WC
     - 0x0000
     - duplicate drops, saturating
   * - 0x0C
     - ``CRC_ERROR``
     - R/WC
     - 0x0000
     - CRC failures of locked lanes, saturating
   * - 0x10 to 0x13
     - ``HEAD0`` to ``HEAD3``
     - R
     - 0x0000
     - carrier head (0 after a return to unset, kept through the lane's soft reset)
   * - 0x14 to 0x17
     - ``SKEW0`` to ``SKEW3``
     - R
     - 0x0000
     - bit 15 measured, bits 5:0 skew in samples

Unlisted addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes. WC
means that any write clears the counter. ``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set. The 32-bit lost count wraps, and the other counters
saturate at 0xFFFF.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 100 ns, with ``spi_cs_n`` high when it rises
     - Every register takes its reset value, the pointer is unset, the lanes hunt, the egress is idle with ``eg_valid`` low and the SPI port is idle.
   * - ``CONTROL`` lane bit set
     - 16 core cycles
     - The lane drops its partial fragment and any slot it holds, empties its FIFO, ignores its carrier port, and hunts when the bit is cleared. Its carrier counts as silent (head behind, skew unmeasured). P and the other lanes go on.
   * - ``spi_cs_n`` high
     - 80 ns
     - The SPI shift register and bit counter are cleared, and a frame in progress is abandoned.

``rst_n`` asserts every flop asynchronously. Each free-running clock domain leaves reset
through its own two-stage synchronizer, so a domain whose clock is stopped stays in reset.
No port accepts a transfer while the logic behind it is in reset. The carrier ports are
ignored, ``eg_valid`` is low, and SPI frames are ignored until ``rst_n`` has risen. The first
SPI frame after ``rst_n`` rises is taken. After ``rst_n`` rises, a fragment is framed when
``rxN_valid`` was sampled low at the third ``rxN_clk`` rising edge or a later one before its
first nibble. An earlier start may be missed, and the lane then hunts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes claim one slot index in the same cycle
     - Claims are served one per cycle in round-robin order. The first is accepted and the second is a duplicate.
   * - two lanes write banks on one channel in the same cycle
     - Served in round-robin order. The loser waits and nothing is lost.
   * - a lane write and an egress read on one bank
     - The read goes first and the write waits in the bank's buffer.
   * - presence set while P reaches the same slot
     - P waits at a slot that a lane holds, including one whose claim is being decided in that cycle.
   * - a fragment completes after a return to unset
     - The fragment is counted late and its slot stays absent.
   * - a claim for a slot index that the egress still reads
     - The claim is a duplicate.
   * - SPI write of ``CONTROL`` against a fragment on that lane
     - The fragment in progress is dropped. After the bit clears, the next one that starts after ``rxN_valid`` was low is framed, and with valid held high the lane hunts.
   * - SPI write of ``GUARD`` against a timeout in progress
     - New timeouts use the new value from the next sample, and a measured skew is kept.
   * - counter clear against a counted event in the same cycle
     - The counter reads 1 afterwards.
   * - ``IRQ_STATUS`` clear against a new event in the same cycle
     - The bit stays set.
   * - ``eg_ready`` falls in any word of a record
     - At most 12 more words are sent before a pause, and the record continues without loss when it rises.
