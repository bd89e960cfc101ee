Model checking of the release protocol
======================================

The release protocol (*CROWBAR-RSQ interface*, sections Acceptance to Return to unset and
Where requests meet) and the unit interfaces of the specification between the lanes, the
crossbar, the bank and metadata ports, the release controller and the egress are checked
with two explicit-state models written for Rumur.
Both run at the smallest size at which requests collide: two carriers, four slots (W = 4) and
4-bit sequence numbers, with serial arithmetic on 4 bits (a is ahead of b when (a - b) mod 16
lies in 1 to 7). The far limit is 2 slots, so that W minus the far limit is at least 2, as at
full size (1024 - 960 = 64). With a far limit of 3 the start-up lowering could never meet the
far rule.

Both models share their sizes, types and sequence arithmetic. Rumur has no
include, so ``make model`` joins the shared declarations ahead of each model before it generates
the verifiers, compiles them with ``-O2 -mcx16`` and runs each with two threads (four for the
start-up run of the pipeline model) and a time-out of five minutes. A run passes only on the
verifier's success line.
``make model-findings`` turns off one proposed protocol change at a time and requires the model
to break the named property, so each finding is reproduced and each property is seen to fail.

Message model
-------------

The message model treats each claim decision, presence set, release and loss as one atomic step.
Carriers send headers with any sequence number relative to P (in the window, one behind, more
than W behind, overrun, more than W ahead), so fragments may be late, duplicate, out of order or
from a restarted stream. Each fragment then passes or fails its CRC. Lanes may be soft reset at
any time, the egress may stall with two records held, and two far-late fragments return the
pointer to unset, as do two overruns more than W ahead that come after the start with every head
behind P. A message that a state does not expect fails an assertion.

Releases start once every carrier has had a fragment marked present, or at any step after the
pointer was set (the C samples), but never while a lane holds the slot at P or an undo is due. An
accepted fragment that fails its CRC, or whose lane is soft reset, before the start makes an
undo due. The undo may take effect at any later step and takes P and the highest number from the
present slots and the held claims that are not stale, or unsets the pointer when none is left.
Claims checked before it are judged against the old P.

A ghost flag records that P stands where an accepted header put it and that this fragment has
failed. A header refused as late or overrun while the flag is set and no undo is due fails an
assertion. Every header of the model may be a good one, so such a refusal is a good header
refused against the number of a failed one.

Because the start after C samples may come at any step, counting carriers by a presence set
instead of an accepted header changes nothing that either model can show. It only keeps a
failed header from hastening the start.

Timeouts are modelled coarsely. The leading head is recorded at once, and a rule "timeout has
expired for carrier c at slot P" may fire whenever the recorded leading head is ahead of P. This
allows every timeout that the history rule allows, and some sooner ones. History entries are
assumed not to wrap within the history depth (see Findings). A late refusal returns its carrier's
timeout to C, so the carrier can stop being overdue for P, but every skip of the model is a free
choice while the slot is lost, so each such history is a path on which that timeout fires later,
and the rule changes nothing that the model can see.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - records in order (no lowering of P after a release)
     - assertion
   * - each released record is its slot's fragment, and its data is unchanged while the egress reads it
     - assertion on a data tag per slot
   * - no slot released twice, no write into a present or held slot
     - assertion
   * - P never passes a slot that a lane holds
     - invariant
   * - no presence bit behind P or beyond the window
     - invariant
   * - no header refused against the number of a failed fragment once its undo is done
     - assertion on a ghost flag
   * - once the carriers stop, the window drains
     - liveness (from every state a state with no presence bit is reachable)

The state space is too large for five minutes with return to unset and lane soft reset together,
so the message model runs in two configurations. The second is searched to a depth of 30 steps,
which covers a start, a release into a stalled egress, a return to unset and a new start with
its first claims (about 17 steps).

.. list-table::
   :header-rows: 1

   * - run
     - content
     - depth
     - states
     - time
   * - ``messages``
     - everything except fragments more than W behind or ahead of the base (no return to unset)
     - whole state space
     - 2 440 556
     - 71 s
   * - ``messages_restart``
     - return to unset, without lane soft reset and without the drain check
     - 30 steps
     - 7 042 473
     - 85 s

Pipeline model
--------------

The pipeline model advances every register of the unit interfaces at one clock edge. Between
two edges each lane may take a new header or a CRC result, and then the egress may reach a word boundary or
the start timer may expire. The model contains:

- the claim path: a pick stage, the check stage with the base (hold 0, else rel_seq, else P), the
  late, overrun and duplicate tests, and the ack
- one bank word per fragment through the lane output register, one channel bus register, a
  one-word buffer and an SRAM input register per bank (two banks, bank = seq[0]), with the
  egress read taking priority, and writes_pending per lane
- the metadata write, its SRAM input register and an ack one cycle after the SRAM edge
- done after the CRC, the writes and the metadata ack, which makes the claim ready, and a set
  register that takes one ready claim a cycle (any lane first) and writes the presence bit at
  the next edge, clearing the claim and moving the head, with no pick of a lane while its
  previous claim waits
- the bitmap's single write port, with the clear register loaded from ``rel_valid`` and
  ``rel_seq`` and written one cycle later, ahead of a set, which then waits in its register
- the presence window of the specification (section Presence window) at one slot a word:
  four words, two window registers by word parity with a one-bit tag, the issue from P and
  the tags, the read of both halves with the write bypass, the land with its bypass and the
  drop rule, and ``present`` loaded from the window with this cycle's write applied
- the release loop with the registered presence bit and the registered lost flag loaded with
  lost(P + 1) or lost(P), so heads, claims and the check stage are one cycle stale
- the start, registered once every lane has had a fragment marked present or the C samples have
  passed, in a cycle without a move of P, an undo due or a failing claim, with no claim at P
  and with the words of P and P + 1 in the window
- the undo after a failed completion before the start, which may end in any later cycle without
  a claim check, a set or a failure (this covers the walk's length) and loads P, ``highest``
  and ``present`` from the present slots and the held claims, and ``present`` kept with the
  bitmap write applied while the window lacks the word of P
- the egress with a registered rel_ready, a current and a following record, the read of a record
  issued in the cycle of rel_valid, the hold until the read has returned (three cycles), and the
  look-ahead point of six words left

At full size P stays at least 32 cycles in a word, and the word of P + 1 has landed about 28
cycles before P needs it. With one slot a word the fetch cannot keep up with an advance each
cycle, so the model lets the loop wait while the window lacks the word of P or of P + 1. This
stands in for the full-size margin, which the testbench checks with the *window ready*
assertion in every run, and it spaces advances by four cycles, so the window model does not
reach two advances in consecutive cycles. The findings that need them are reproduced with the
window turned off (constant ``WINDOW``), which keeps the direct read, the immediate clear and
the start on accepted headers of the first structure, without the undo.

Round-robin arbiters are modelled as a free choice of the first lane, which covers every order
that round robin gives. Return to unset, lane soft reset and the timeout path are left out, and
loss comes from the heads alone (every carrier passed, or the far rule). Headers fall in the first
three slots of the window, or one behind P before the start, because the acceptance table itself
is covered by the message model. The pipeline model checks the data and metadata tag of every
record read, the presence set against the SRAM contents, the egress capacity, and the two
invariants of the message model, the second allowing the bit of the last release until its
clear. With the window it also checks these rules of the specification's release controller
assertions: window copy, fetch copy, presence at P, the word of P held after the start,
clear target, clear position, clear against set, stale bit and set wait. Since return to unset
and lane soft reset are left out, the exceptions that they add to *clear target*, *set wait*
and *behind P* are checked only by the testbench's assertions.

The whole state space does not fit in five minutes, so both runs are searched to a depth of 200
steps (50 clock cycles, four steps a cycle). Every counterexample found lies within 20 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - depth
     - states
     - time
   * - ``pipeline``
     - from P = 0 with releases started and the window holding words 0 and 1
     - 50 cycles
     - 2 432 138
     - 95 s
   * - ``pipeline_startup``
     - from reset, pointer unset, new headers stop three cycles after the start
     - 50 cycles
     - 8 533 896
     - 202 s

In the start-up run new headers run on until each carrier has had a fragment marked present,
so the run reaches about 8.5 million states within its depth and needs four threads to finish
in time. The other runs use two. Times are from the runs of the present models, which took
about 8 min in all. ``make model-findings`` took 4 min 25 s and reproduced all eight findings
below. A bounded search with more than one thread does not repeat its state count exactly from
run to run.

The ``FIX_FAIL_DRAIN`` finding is not reproduced reliably within the five-minute limit. Its
counterexample lies at about 7.9 million states with one thread (620 s). With two threads one
run found it at 3.82 million states in 125 s and another at 3.71 million states in 112 s, and a
third reached the limit at about 7.66 million states without it, so ``make model-findings`` can fail on that finding alone.

Findings
--------

Each finding is a counterexample of the model with the unit interfaces as first specified.
The change proposed for each is in the models (a constant named in the table) and both models pass with all changes
in place.

.. list-table::
   :header-rows: 1

   * - finding
     - model and constant
     - property broken
   * - old holds set the base after a return to unset
     - message, ``FIX_HOLD_EPOCH``
     - no presence bit beyond the window
   * - a window that no carrier head passes never drains after a lane soft reset
     - message, ``FIX_STREAM_HEAD``
     - the window drains
   * - a claim picked in the cycle its slot's lost flag is computed is not counted
     - pipeline, ``FIX_PICK_CLAIMS``
     - P never passes a slot that a lane holds
   * - the lost flag of the old P is used after a claim lowers P
     - pipeline (start-up, direct read), ``FIX_FLAG_ON_LOAD``
     - P never passes a slot that a lane holds
   * - two releases in consecutive cycles overrun the egress
     - pipeline (direct read), ``FIX_RELEASE_GAP``
     - egress capacity
   * - a failed fragment's bank word lands after a new writer of its slot
     - pipeline, ``FIX_FAIL_DRAIN``
     - presence set before the data is in the bank
   * - P stays at the number of a header whose fragment failed before the start
     - message, ``FIX_FAILED_START``
     - no header refused against the number of a failed fragment
   * - releases start while the header that set P is still arriving, and its fragment then fails
     - message, ``FIX_START_HELD``
     - no header refused against the number of a failed fragment

With the window, the start waits for a cycle without a move of P, so the lost flag of the
old P can no longer meet a start, and the loop cannot advance in consecutive cycles at the
model's size. These two findings are therefore reproduced with ``WINDOW`` off
(``pipeline_direct`` and ``pipeline_direct_startup``, built for ``make model-findings``
alone). The drop rule of the land (``FIX_WINDOW_DROP``) has no counterexample at this size.
A lowering before the start moves P back by one slot, and with four words the new P's word
and a stale word in flight share a register but never both stand in it, so a stale land
always comes before the new word's. The testbench's *land* and *window ready* assertions
remain its only check.

The pipeline model with the window found no counterexample of the specification. Its first
run stopped on a defect of the model itself. Once a set can wait, a lane whose claim was
still waiting could be picked again, which the specification's pick rule forbids, and the
model now masks such a lane.

Old holds and the base
~~~~~~~~~~~~~~~~~~~~~~

A record is released and held by a stalled egress. Two far-late fragments return the pointer to
unset, and the record stays held. A header of the new stream sets P behind the held slot, and
releases start. A fragment W or more ahead of the new P but less than W ahead of the held slot
passes the overrun test against the base and is stored outside the window, where its presence
bit is later taken for the slot W below it. Holds of records released before a return to unset
should count for the duplicate test only, not for the base.

Lane soft reset and the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One carrier delivers P + 1 while P is missing, and is then soft reset, so its head falls behind.
No other head is ahead of P, so the first loss rule never holds, and P + 1 waits until a carrier
delivers again. If the first rule asks for the leading head (the furthest head marked present,
kept through a lane soft reset until P passes it) instead of some carrier's current head, the
reset carrier becomes overdue after C samples and the window drains.

The chip keeps the carriers' own heads in the first rule, and *CROWBAR-RSQ interface* states
the wait instead. P stays at the absent slot until some carrier delivers ahead of it. The message
model keeps ``FIX_STREAM_HEAD`` on, so its drain check covers every other way of holding the
window but not this one.

Claims picked in the loss cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A far head makes lost(P) true. In cycle t the lost flag is loaded from the claims and the check
stage of cycle t, while a claim for P is being picked into the stage register. In cycle t + 1 that
claim is checked against P and accepted, and P skips the slot at the same edge. The lane then
holds a slot behind P, and its presence bit appears W slots early. The lost terms should also
count every lane's pending claim request (claim_req with claim_seq), which are flops.

Lost flag after lowering
~~~~~~~~~~~~~~~~~~~~~~~~

Before the start, a far head makes lost(P) true. A header one behind P and less than W behind the
highest accepted sequence number lowers P, and releases start at the same edge or the next (the
last carrier's first header, or C samples). In the next cycle the lost flag, computed for the
old P, skips the lowered P, which that lane holds. The lost flag should be loaded with 0 in a cycle in which a claim sets or lowers
P.

Back-to-back releases
~~~~~~~~~~~~~~~~~~~~~

The egress sends a record with six words left and holds no next record, so rel_ready is high.
A release in cycle t shows as rel_valid in t + 1, but rel_ready for t + 1 was registered in t and
is still high, so P + 1 is released as well. The egress then holds a current and a next record
and receives a third, which has no buffer and no hold. The release controller should not release
in the cycle after rel_valid. Records are 33 cycles long, so this costs nothing.

Bank word after a failed done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a failed CRC the done comes right after the CRC word, even for an accepted fragment whose
bank word is still in the lane output register. The claim is cleared, a second lane claims the
same sequence number, and the arbiter grants the second lane's word first. The failed fragment's
word then lands on top of it, and the record carries the payload of the failed fragment with the
metadata of the good one. A late metadata ack of the failed fragment could likewise be taken by
the lane's next fragment as its own. An accepted fragment should give its done, failed or
passed, only after its own register is empty, writes_pending is low and its metadata ack came.

Failed header before the start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Headers move P before their CRC is known. A header with a bit error in its number is accepted
and sets P (2 in the counterexample), and its fragment then fails its CRC. A good header of the
other carrier (6) lies W ahead of the failed number and is refused as an overrun, and so are the
stream's later headers, which lie further ahead. P and the highest number should be taken again
from the fragments that have not failed, and with none left the pointer should be unset, so that
the good header sets P itself.

Start under a claim at P
~~~~~~~~~~~~~~~~~~~~~~~~

With the undo in place, the C samples can still expire while the fragment whose header set P is
arriving. In the counterexample the header of one carrier sets P to 1, releases start, and its
fragment then fails. The undo is no longer allowed after the start, so the other carrier's
header 0, which would have set P after an undo, is refused as late. Releases should not
start while a lane holds the slot at P, so that the fragment at P is either marked present or
undone first.

Decisions in the models
-----------------------

These readings of *CROWBAR-RSQ interface* and the unit interfaces were taken where they leave
a choice:

- "More than W behind the base" is (base - seq) mod 2\ :sup:`16` in W + 1 to 32767, classified
  when the claim is refused, against the base of that cycle.
- Two such fragments count in succession when no accepted fragment passed its CRC between them,
  over all lanes. The same holds for overruns more than W ahead, (seq - base) mod 2\ :sup:`16`
  in W + 1 to 32767, classified with the heads as they stand when the claim is refused.
- Before the start the base is P, also while the egress still holds records.
- Stale claims (after a return to unset) hold their slot index for the duplicate test and for the
  lost terms.
- A lane soft reset drops the claim at once. Words already in the crossbar land before any word of
  a later writer of the same bank, so they are not modelled in the message model.
- rel_ready is computed from the egress state after this cycle's rel_valid, the reading most
  favourable to the unit interfaces.

Open points from the analysis
-----------------------------

One point came from reasoning about the full size and is not a counterexample of the models:

- History entries are compared with P in serial arithmetic. With sparse sequence numbers, P can
  move more than 32768 slots by skips within the C + 1 samples of the history, and an old entry
  then looks ahead again and makes a carrier overdue early. Clearing an entry's valid bit once P
  passes its leading head, as is done for the heads, removes this.
