CROWBAR-RSQ design review
=========================

Each row is a fault shown in the specification by a concrete case, with its severity, the
fix that the specification now carries (or the reason there is none) and the run that covers
it. R1 to R12 were found in the first version of the specification, R13 to R18 in its revised
version, S1 to S5 while the specification was written, S6 to S9 while the units were built, model-checked and timed,
S10 to S19 in the release loop with the presence window and the late clear, S20 from the
timing of the claim check, S21 from the message model's drain check, P1 to P5 from the
review of row 3's move to the core's north edge, N1 to N3 from the review of the narrow
outline, which turns the metadata SRAM onto row 2's east end, C1 and C2 from failing cases at
the pins after release 1.1, U1 to U9 from the review of their fixes, and C3 from a failing
case at the registers after release 1.2.

Bench runs are named by their ``+test`` value. The message and pipeline models are the
Murphi models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one nibble per FIFO entry and one entry read per core cycle, a carrier clock
       100 ppm faster than ``clk`` at full load overflows a 16-entry FIFO after 1.6 ms and then
       loses a nibble every 100 us. Every later fragment of that carrier is misframed.
     - high
     - Four nibbles per entry, packed in the carrier clock, and a CRC of 16 bits per cycle give
       four times the needed rate. Carriers may run up to 1% fast.
     - bench ``fast_carrier``
   * - R2
     - Loss flags computed from P were registered and used one slot later. After slot 4m+3 was
       released the flags said that every head had passed 4m+4, which was still in flight on
       carrier 0, so it was skipped and later refused as late. All of carrier 0's traffic was
       lost.
     - high
     - The flags for P and P + 1 are computed in parallel from registered state and selected
       after the decision.
     - bench ``workload``, pipeline model
   * - R3
     - After a 400 us idle gap every carrier was past its timeout, so slots ahead of every head
       were declared lost one per cycle and the pointer ran thousands of slots ahead. The
       traffic after the gap was refused as late for over 1 ms. At low load a carrier 20 us
       behind lost every slot.
     - high
     - A slot is lost only once some head has passed it, and overdue time counts from traffic
       beyond the carrier's head (refined by R13).
     - bench ``idle_lag``
   * - R4
     - At the start of the 80% lag run the lagging carrier had no measured skew, so its timeout
       was the guard alone, and about 205 of its slots were declared lost before its first
       fragment arrived.
     - medium
     - Until a carrier's skew has been measured after a reset, its timeout is the clamp C.
     - bench ``workload`` (``full_load_drops`` 0)
   * - R5
     - The SPI reset was released by a synchronizer on ``spi_sclk``, which runs only during a
       frame. The first two bits of the first frame after reset were lost and the write went to
       the wrong register.
     - medium
     - The SPI shift register and bit counter are reset asynchronously while ``spi_cs_n`` is
       high or ``rst_n`` is low.
     - bench ``spi``
   * - R6
     - A release cleared the presence bit at once. With ``eg_ready`` low in the middle of record
       S and the window nearly full, fragment S + 1024 was accepted into the same rows and
       overwrote the rest of record S.
     - high
     - The window counts from the oldest slot that the egress still reads, and a held slot is
       not free.
     - bench ``ready``
   * - R7
     - At full load ``rxN_valid`` never falls, so a lane reset in mid-fragment could not find
       the next fragment start, and every later fragment failed its CRC.
     - high
     - A lane frames on the rise of valid, and otherwise hunts by CRC, one nibble further per
       failure, with no claims while hunting (refined by R16).
     - bench ``resets_midfragment``
   * - R8
     - The pointer started at a fixed value after ``rst_n``, so a running stream on the late
       side of it was refused for up to 32,767 fragment times.
     - medium
     - The pointer is unset after reset and is set and lowered by accepted headers. Releases
       start once every carrier has delivered or C samples have passed.
     - bench ``rst_midtraffic``
   * - R9
     - With 200 um channels the free area of the L allows at most 38 to 40% utilization for
       0.9 mm² of cells. Channels of about 110 um, narrow enough for 52%, could not carry four
       broadcast lane buses, about 400 wires against 346 usable tracks.
     - high
     - A two-stage crossbar with one shared write bus per channel, about 170 wires, and the
       outline derived from the array (refined by R18). The first global route still left
       1,283 overflowing edges in channel A, which serves six banks, so the fix is not yet
       enough there, and channel A needs more room or fewer nets. Open.
     - floorplan check (utilization), run record *Global route of the array-sized core*
   * - R10
     - With ``eg_clk`` as ``clk`` inverted, its edge came 5.0 ns after the data launch. After
       0.3 ns uncertainty, 0.44 ns clock to output and 0.46 ns of derate on two 4.3 ns pad
       paths, output setup at slow failed by about 0.2 ns.
     - high
     - ``eg_clk`` is delayed by about 1.4 ns at slow ahead of a pad of the same type as the
       data.
     - signoff timing, ``func``, output setup and hold at slow and fast
   * - R11
     - Releasing only when the egress was idle gave 38 to 39 cycles per record against
       arrivals every 36, so the 80% lag run overran the window after about 1.4 ms.
     - medium
     - The egress takes the next record once the current one has at most six words left.
     - bench ``workload`` (``full_load_throughput_pct`` 100), bench ``ready`` (drain after a
       stall)
   * - R12
     - The south-west block faces only 7 of the 12 south signal positions. Positions 8 to 12
       lie under bank row 1, so carrier 3's capture flops could not sit next to its pads.
     - medium
     - A strip of at least 60 um under row 1 holds the capture flops and FIFOs of carriers 2
       and 3 and is counted in the height.
     - floorplan check (pin sides, keep-outs), signoff timing of the carrier inputs
   * - R13
     - One carrier lags by 20 us and the traffic pauses. Carrier 0's last fragment before the
       pause was already beyond the lagging head, so the lagging carrier's overdue time ran
       through the pause. When traffic resumed it was overdue at once, and its good fragments
       still in flight were declared lost.
     - high
     - The leading head is sampled every 1024 cycles into a history. A carrier is overdue for a
       slot only if the leading head, as it stood one timeout ago, was already ahead of it.
     - bench ``idle_lag``
   * - R14
     - A carrier falls silent and P runs on. After 32,768 slots its old head looks ahead of P in
       serial arithmetic, the loss rules count it as passed and far, and the pointer skips slot
       after slot away from the traffic. In a second case all carriers fade and return with
       numbers that lie more than W behind the base. Every fragment is refused, no head moves,
       and nothing moves the pointer again.
     - high
     - A head falls behind once P passes it and stays behind until its carrier delivers again.
       Two good fragments refused more than W behind the base return the pointer to unset
       when no accepted fragment completes with a good CRC between their completions.
     - bench ``window_edges`` (fade and recovery, and a fragment at P whose header comes
       between the two completions and which completes after them), message model
   * - R15
     - A carrier lags by 80% of the window and then fades. Its slot at P waits for its timeout,
       the clamp of 369 us after the leading head passed it. By then the healthy carriers are
       more than W slots ahead of the base, and their fragments are refused as overrun.
     - high
     - The slot at P is also lost when some head is at least 15 W / 16 ahead of it. The pointer
       then moves 64 slots before the healthy carriers would overrun.
     - bench ``window_edges`` (fade of a lagging carrier)
   * - R16
     - A short error burst fails two CRCs in a row and sends an aligned lane into hunt. Slipping
       one nibble per trial, it tries up to 143 wrong phases before it comes back to the right
       one, and loses about 0.2 ms of that carrier's traffic.
     - medium
     - Trials alternate between a new phase and the last phase that passed, so an unchanged
       stream relocks within about two fragments.
     - bench ``window_edges`` (hunt after two failures)
   * - R17
     - In the capture cycle of scan test (``test_mode`` 1, ``scan_en`` 0) every flop is on
       ``clk`` and the former crossings are single-clock paths. The specification's modes,
       ``func`` and ``shift`` with ``scan_en`` at 1, timed that cycle in neither.
     - medium
     - None needed. The shift mode leaves ``scan_en`` free, so sign-off's shift mode times the
       functional paths too, at 40 ns with every flop on ``clk``. Its worst capture path from a
       lane FIFO row (carrier clock in func) to a ``clk`` register is met with 32.5 ns of setup
       and 1.9 ns of hold at slow and 36.9 ns and 0.76 ns at fast.
     - the shift mode's worst-path reports of ``make worst-paths`` on the final database of
       the make signoff of 2f49d94, with sign-off's parasitics
   * - R18
     - The array of the first version, four rows of two banks east of the kept corner, set the core at
       about 2.6 mm by 1.95 mm. Its L leaves about 2.3 mm² beside the SRAMs before halos, so
       0.9 mm² of cells reach at most 39% utilization. The rows of three that replaced it,
       with the metadata SRAM in row 2 and a core as tall as the pad ring, still gave 31% at
       placement, since the cells came to 0.52 mm².
     - high
     - Rows of three banks along the south arm of the L, with banks 6 and 7 and the metadata
       SRAM in a third row east of the kept corner, and a core sized by the array and the
       utilization alone, centred in a die at least as large as the pad ring needs. The core is then 2799 um by
       1497 um, set by row 3 and channel B's mouth. Without scan the placed cells (0.58 mm²
       with repair buffers and ties) filled about 43% of the 1.34 mm² free L, and with scan
       flops 0.68 mm² fill 50.7% (run record *Placement with scan*). Still open at 52%.
     - floorplan check (``floorplan_utilization``), outline derivation in *CROWBAR-RSQ
       floorplan*
   * - S1
     - A claim for slot P is accepted in the cycle in which the loss flag for P is computed
       from the held claims alone. P skips the slot in the next cycle, and when the fragment
       completes its presence bit is set behind P. W slots later P finds the bit and releases
       the old payload.
     - high
     - P never passes a slot that a lane holds, counting every pending claim request, so the
       claim being picked and the claim decided in that cycle both count.
     - pipeline model, bench ``window_edges``
   * - S2
     - The egress shows a released slot S in its hold only from the cycle after ``rel_valid``.
       In the ``rel_valid`` cycle the presence bit of S is already clear and P is S + 1, so a
       claim for S + W is accepted and overwrites record S before it is read.
     - high
     - The released slot keeps its presence bit through the ``rel_valid`` cycle and is the base
       in that cycle, so S + W is an overrun.
     - pipeline model, bench ``ready``
   * - S3
     - With ``eg_ready`` low the base is the egress's oldest hold H, behind P. A fragment
       between H + 2 and P passes the window test against the base and is accepted behind P.
       Its bit is never released, and W slots later P releases the old payload.
     - high
     - Lateness is judged against P and overrun against the base.
     - bench ``ready``, bench ``window_edges`` (late fragments)
   * - S4
     - Before releases start, P is lowered to each accepted header behind it. A stale header up
       to 32,767 behind lowers P so far that slots already accepted lie W or more ahead of it
       and alias with slots of the new window.
     - medium
     - While releases have not started, a header behind P is accepted only if it lies less than
       W behind the highest accepted sequence number.
     - bench ``rst_midtraffic``, message model
   * - S5
     - All carriers fade and the stream returns between W and 32,767 slots ahead of the base.
       Every fragment is refused as overrun and no head moves, so neither the loss rules nor
       the return to unset apply until the numbers lie more than 32,767 ahead. At full load
       that takes up to 11.4 ms.
     - medium
     - A good fragment refused as overrun more than W ahead of the base also counts towards a
       return to unset, once releases have started and only while every carrier's head has
       fallen behind P. With ``eg_ready`` low the window that the stall holds keeps heads
       ahead of P, whatever the skew, so no overrun counts. A stall longer than the window's
       time can end in a return to unset once P has released that window, and one longer
       than (32,768 - W) x 36 cycles at full load (11.4 ms) lets the numbers look late and
       drops the held window.
     - bench ``window_edges`` (every carrier fades and the stream returns 3000 slots ahead,
       and the run fails with the rule removed), bench ``ready`` (``eg_ready`` low at full
       load with carrier 3 lagging by 80% of the window until every carrier overruns, and a
       second jump of 1000 slots while P skips towards the first, and the run fails when the
       head condition is replaced by a distance alone), message model ``messages_restart``
   * - S6
     - The framing bound of 290 fragments counted hunt trials, not time. Each switch between
       a new phase and the last good phase waits for the next start of the other phase, so a
       new phase and the return take up to three fragment times together, and a stream whose
       phase is the last one tried relocks only after up to 432 fragment times.
     - low
     - The bound is 432 fragment times, counted in time. An unchanged stream relocks within
       three fragment times.
     - bench ``resets_midfragment``, bench ``window_edges`` (relock after two failures and
       after a phase step)
   * - S7
     - A carrier lags and delivers the last fragment before an idle gap. No other head is
       ahead of that slot, so its skew measures 0 and its timeout falls to ``GUARD`` alone,
       shorter than its lag. After the gap it is overdue for slots whose fragments are still
       in flight, and they are declared lost until its skew is measured again.
     - high
     - A measurement of 0 taken while no other carrier's head is ahead of the slot keeps the
       previous skew, and an unmeasured carrier stays unmeasured.
     - bench ``idle_lag`` (no loss allowed). In its last four packets carrier 2 lags by 28 to 35 us
       and delivers last before a gap. With the rule disabled the run loses that carrier's next
       fragment and reads ``SKEW2`` as 0.
   * - S8
     - ``rel_ready`` is registered. With six words of a record left and no next record held it
       is high, and a release in cycle t shows as ``rel_valid`` only in t + 1, while
       ``rel_ready`` for t + 1 is still high. P + 1 is then released too, and the egress,
       holding a current and a next record, is given a third for which it has no entry.
     - high
     - No release in the cycle after a release. A record takes 33 cycles, so this costs no
       throughput.
     - pipeline model (reproduced with the rule off), bench ``workload`` and ``ready``
       (records back to back)
   * - S9
     - ``spi_miso`` launched on the falling edge of ``spi_sclk`` had 20 - 16 = 4 ns before the
       interface's 16 ns output budget, for the SPI clock tree, the flop and a pad into
       10 pF. The 4 mA pad alone takes 8.6 ns at slow and the 16 mA pad about 4.3 ns.
     - high
     - ``spi_miso`` is launched on the rising edge before the one at which the host samples
       it, one bit early, so the path has the whole 40 ns period, and it leaves through a
       16 mA pad.
     - signoff timing, ``func``, ``spi_miso`` output at slow and fast, bench ``spi``
       (read-back at the pins)
   * - S10
     - A release is decided in cycle t, and a return to unset takes effect at the end of t. The
       bitmap clear removes the bit of S while the hold of S shows only from t + 2, so in
       t + 1 a first header of the new stream with the slot index of S finds no bit, no claim
       and no hold, is accepted, and its payload is written over record S while the egress
       reads it.
     - high
     - No release is decided in a cycle at whose end a return to unset takes effect, so a
       return can only come in the ``rel_valid`` cycle or later, when P is still set in
       t + 1 and the hold covers S from t + 2. That record counts among the old holds. The
       clear assertions allow for the return.
     - bench ``protocol`` (return to unset swept over the cycles of a release), bench
       ``window_edges`` (a header one window ahead of a slot in its ``rel_valid`` and clear
       cycles), assertions *clear target* and *stale bit* in every run
   * - S11
     - A set waits behind a clear, and a return to unset takes effect in that cycle. If the set
       register kept its entry, it would write a bit and load a head of the old stream into the
       cleared bitmap, so a fragment of the new stream with that slot index would be refused
       as a duplicate and the old payload released under a new number.
     - high
     - A return to unset drops the set register's entry with no write and no head load, and
       the stale claim is counted late. *Set wait* allows for it, and *behind P* also asks
       that no bit is set while the pointer is unset.
     - assertions *set wait* and *behind P* in every run, bench ``protocol`` and
       ``window_edges`` (returns to unset). No run targets a set waiting in the cycle of a
       return.
   * - S12
     - P waits at X, which every head has passed. X completes and enters the set register, the
       lane's soft reset withdraws its claim, and the set waits behind a clear. ``claimed(X)``
       is then 0, X is skipped, and the waiting set writes its bit behind P. W slots later its
       payload is released as X + W.
     - high
     - A lane in soft reset is not taken into the set register, and the entry of a lane is
       dropped in every cycle in which its soft reset is asserted, together with the claim,
       so no bit is written for a claim that ``claimed(x)`` no longer counts.
     - assertions *set wait* and *behind P* in every run, bench ``protocol`` (soft reset just
       after a fragment was stored) and ``resets_midfragment``. No run targets the exact edge.
   * - S13
     - The *window ready* rule asked for the word of P and the word after it. After P enters
       word k + 1, word k + 2 lands only at the third edge, so the rule failed at every word
       crossing, and the start condition was written two ways (words of P and P + 1, or the
       word of P and the next word).
     - medium
     - The start needs the word of P and the word after it. After the start the window must
       hold the words of P and of P + 1 at every edge. ``bit(x)`` is 0 for every word that the
       window does not hold.
     - assertion *window ready* in every run (with the first wording it fails in every run
       that releases), pipeline model
   * - S14
     - A set waits behind a clear while another claim becomes ready. The text did not say
       whether the set register takes the new claim, so the waiting set could be lost and its
       claim held forever, or cleared with no bit.
     - medium
     - The set register holds its entry while it waits and takes no other claim. The claim is
       cleared and the head loaded at the edge of the write.
     - assertion *set wait* in every run, bench ``workload`` (sets meet clears at full load),
       pipeline model
   * - S15
     - A claim is accepted in the cycle at whose end a return to unset takes effect. The text
       did not say whether it becomes stale, and if not, its completion sets an old-stream bit
       and head in the new stream.
     - medium
     - A claim accepted in the cycle of a return is held as stale.
     - bench ``protocol`` (returns to unset with fragments in flight). No run targets that
       cycle.
   * - S16
     - A skip in cycle a and a release in a + 1. The skip is counted from its register in
       a + 1, so if ``lost_before`` were captured at the decision edge without it, the skip
       would be sent with the following release or lost.
     - medium
     - ``lost_before`` loaded with a release includes the registered skip of its own decision
       cycle, which the implementation already did. The text now says so.
     - bench ``window_edges`` and ``protocol`` (the reference model checks ``lost_before``
       against the slots between records)
   * - S17
     - While the pointer is unset, the P + 1 register was not said to be reloaded, and a clear
       due just after a return to unset can fall on the unset P (0), so *P + 1* and *clear
       position* would fail with no fault in function.
     - low
     - A return to unset loads P + 1 with 1, and *clear position* applies while the pointer is
       set.
     - assertions *P + 1* and *clear position* in every run, bench ``protocol`` and
       ``window_edges`` (returns to unset)
   * - S18
     - The read from a settled address was estimated at 4.8 ns with 1 ns of wire within a half,
       while the 1024:1 read at P + 1 missed its estimate by about 5 ns of routing. With a
       similar excess the fetch's read and the write port would miss.
     - low
     - None yet. The margins are stated as hand estimates. Registering ``fetch_word`` again
       beside each half stays the fallback until a routed run of this structure shows the
       need.
     - none yet (no routed run of this structure)
   * - S19
     - The start waits for the window, so when a lane's soft reset drops the claim at a newly
       moved P within those four cycles, the first skip comes up to four cycles after the
       interface's start condition.
     - low
     - None. The specification names the case, and the delay is four cycles at most and only
       follows a soft reset that drops the claim at P.
     - none
   * - S20
     - The claim check read the bitmap at ``stage_seq`` and judged the claim in the same
       cycle. After clock tree synthesis at slow the path from ``stage_seq`` through the 1024:1
       read and the result to P + 1, ``highest`` and P missed setup by 2.0 ns.
     - high
     - The bit is read in the pick cycle from the picked claim's slot index, with that cycle's
       bitmap write and return to unset applied, and registered beside ``stage_seq``.
     - assertion *claim read* in every run, all bench runs. With the write bypass removed from
       the pick-cycle read, bench ``window_edges`` stops on that assertion.
   * - S21
     - One carrier delivers P + 1 while P is missing and is then soft reset, so its head falls
       behind. No other head is ahead of P, neither loss rule holds, and P + 1 stays in the
       window until a carrier delivers again. The message model's drain check finds the case
       when its loss rule uses the carriers' own heads, as the chip does.
     - low
     - None in the RTL. *CROWBAR-RSQ interface* and the specification state the wait. P stays
       at the absent slot until some carrier delivers ahead of P, and then waits up to about C
       samples for the reset carrier's timeout. A leading head kept through the reset would
       add a head register and its compares to the loss paths into the loop.
     - bench ``protocol`` (soft reset after a stored fragment, with no record and P unchanged
       for C + 2 samples, longer than every timeout, until the next round brings the record
       out)
   * - P1
     - In release 1.0 shift hold at slow also missed on short pad nets into the lane capture
       flops (``rx1_data[0]`` to ``capture_data[0]``, about 380 um, -0.254 ns), while every
       such path met hold at fast. Chain heads near the pads alone need not close shift hold
       at slow.
     - medium
     - None beyond the chain heads. The shift hold row stays pending until a routed run passes
       it at slow.
     - partial sign-off of the routed database of 9085fce before the ECO: -2.261 ns at slow at
       chain 6's head, 158 um from its pad; the ECO's result is not yet measured
   * - P2
     - With the root below row 3 the ``clk`` pad's net grows from about 102 to 458 um, about
       67 fF with the root's input. At slow the pad's output slew then comes to about 0.20 to
       0.21 ns, at the 0.2 ns clock-path limit.
     - medium
     - Row 3 stands two cell rows lower, and those rows are kept under the ``clk`` and
       ``spi_sclk`` pads alone, so each pad's buffer stands about 100 um from its pin, as on the
       west and south sides.
     - clock report of the make signoff of 995fc85: 0.189 ns at both pads' core sides, against
       0.294 and 0.333 ns in the make signoff of d468c2a
   * - P3
     - Metal5 runs east to west and carries a supply stripe every 30.24 um (each net's
       every 60.48 um), and Metal1 to Metal4 are closed over the SRAMs, so a north pad's net
       can cross row 3 only on TopMetal1.
     - low
     - The specification names TopMetal1 and the row's halo gaps for these nets.
     - global route guides in the run record *Row 3 at the north edge*: the ``clk`` pad's net
       passes through the gap between banks 6 and 7, about 990 um
   * - P4
     - The ``eg_data[13]`` to ``eg_data[15]`` and ``eg_ready`` pads now face the metadata SRAM,
       so their registers stand 136 to 379 um from their pads, about 60 fF more on the farthest
       net. These outputs had the port's least setup slack at fast (0.895 ns).
     - low
     - None. The egress timing session reads these outputs at slow and fast on the routed
       database.
     - none yet (no final database of this floorplan)
   * - P5
     - The four worst setup paths of release 1.0 start and end inside the strip north of
       row 3, so they alone do not show that the row's move removes the miss.
     - low
     - Their middle nets crossed the row (run record *ECO estimates on the release layout*),
       and the new floorplan's global route reads setup and wire length before the balance.
     - run record *Row 3 at the north edge*
   * - N1
     - The narrow outline's stack counted the gap over the turned metadata SRAM as a channel A
       width, but its 110 um run between the SRAMs, so 90 um lie between their halos against
       channel A's 110. The same text put row 3's halo on its south side, which read as if the
       clock pad rows sat in bank 6's and 7's north halo.
     - medium
     - The specification's floorplan gives the gap as 110 um between the SRAMs, the floorplan
       check's least clearance of a pin edge, and 90 um between halos. About 145 wires cross it
       on 214 Metal3 tracks, with Metal5 besides. Row 3's north halo is in the stack, and the
       clock pad rows lie above it (1988.24 to 1995.84 um).
     - floorplan check ``macro_orientation`` on the placed database of the narrow trial,
       global route of that trial without overflow (run record *Narrow outline*)
   * - N2
     - The utilization figure took each SRAM with four halos of its own from the core. Bank 6's
       west halo lies in the kept corner, banks 6 and 7 share a halo and the turned SRAM stands
       on row 2's halo, so about 10,700 um² were taken twice and 52.3% read for what was
       about 51.9%.
     - high
     - The floorplan check takes the free L as the core less the union of the corner and the
       SRAMs with their halos. The base outline's placement then reads 45.7% against 46.2%. The
       south strip was narrowed from 50 to 45 um, since the first trial read 52.2%.
     - floorplan check of the narrow trial: 52.5% at placement (run record *Narrow outline*)
   * - N3
     - Three figures did not follow from the floorplan's own numbers: channel B east of the
       corner, the base south strip's area (158,000 um² for 164,506) and two cell areas of the
       same base placement (683,334 and 685,437 um²).
     - low
     - The figures were taken again from the trial's floorplan report and the floorplan check.
     - run record *Narrow outline*
   * - C1
     - After a start in which carrier 2's first skew was measured as 0 (timeout 2 samples),
       carrier 2 lags by 10,000 cycles at full load. Its slots time out before its fragments
       arrive, every one of them is refused as late, and a late fragment is never marked
       present, so the skew is never measured again: 400 of 400 of its fragments were lost.
     - high
     - A late refusal while the carrier's head is behind P makes its skew unmeasured, so its
       timeout is C until its next fragment is stored and measured.
     - bench ``late_lag`` (in the ``window_edges`` run): 50 of carrier 2's fragments late,
       SKEW2 unmeasured after the first and measured at 8 to 10 samples one clamp later; a
       lag that grows from one sample to 80% of the window is not run
   * - C2
     - The first header after ``rst_n`` reads S - D (D from W + 100 to 20,000) and its CRC
       fails. P stays at S - D, and every good header of the stream at S is refused as an
       overrun until the C-sample start: 399 of 399 good fragments in the first round.
     - high
     - A failed completion before the start takes P and the highest number again from the
       stored fragments and the held claims, or unsets P. The start counts a carrier by a
       fragment marked present and waits while a lane holds the slot at P.
     - bench ``crc_start`` (in the ``rst_midtraffic`` run): a bad first header, a failed
       lowering and a failed raising header, 3 good fragments refused after the bad first
       header; message model, findings ``FIX_FAILED_START`` and ``FIX_START_HELD``
   * - C3
     - The only accepted header after ``rst_n`` (0x0210) fails its CRC, is cut after its
       header or is dropped by its lane's soft reset. P is unset again and ``STATUS`` bit 0
       reads 0, but ``POINTER`` reads 0x0210, not 0.
     - low
     - The undo with no member left loads P with 0 and P + 1 with 1, as a return to unset
       does.
     - bench ``pointer_unset`` (in the ``rst_midtraffic`` run), all three cases at 0x0210 and
       at a random number and carrier
   * - U1
     - One carrier is silent after ``rst_n`` and another lags by 0.8 W. The lagging header
       lowers P, the start waits C samples, and from about 7,400 cycles on the leading
       carriers' headers lie W or more ahead of P and are refused as overruns, about 400 of
       them. C samples are the window's time at full load, so even with no lag the numbers
       reach P + W as the start comes.
     - medium
     - None in this release. The start rule is older than the undo, and with all four
       carriers delivering, as in the requirements' full-load case, the start comes within
       about two fragment times. A start once the highest number is 15 W / 16 ahead of P
       would close it and is listed open.
     - none
   * - U2
     - The specification did not say what a return to unset does to a due undo and the
       stored range, or whether a stale claim's failure sets an undo.
     - low
     - The specification states that a return to unset clears both and that only a claim
       that is not stale counts, as the RTL does.
     - message model run ``messages_restart``
   * - U3
     - A corrupted first header whose lane is soft reset before its CRC is checked leaves P at
       its number, since only a failed completion undoes, and about 1,024 good fragments are
       refused until the C-sample start.
     - low
     - A soft reset that drops an accepted claim before the start undoes it as a failed CRC
       does, and restarts the walk.
     - message model run ``messages`` (soft reset with the undo)
   * - U4
     - A carrier's copy of a fragment already released is refused as late and would clear a
       good skew. Sent after every new fragment, it keeps the carrier at timeout C.
     - low
     - The skew is cleared only while the carrier's head is behind P. A carrier sends in
       order, so a late fragment with its head ahead of P is a copy.
     - none; the reference model follows the rule
   * - U5
     - The overdue decision follows a new timeout about ten cycles late, so a few more slots
       can be lost after the first late fragment than the interface allowed.
     - low
     - The interface states the ten-cycle allowance.
     - bench ``late_lag``, its bound of 46 to 64 late fragments
   * - U6
     - The interface understated a header bit error's cost: a duplicate refused while the
       bad claim holds the slot, and headers refused against a raised highest number.
     - low
     - It now says the fragment and the fragments refused while it was held.
     - bench ``crc_start``
   * - U7
     - The interface said a header behind P "is accepted" within W of the highest number,
       though it must still pass the duplicate test.
     - low
     - It now says such a header is not refused as late.
     - none (wording)
   * - U8
     - A claim checked against the old P in the cycle in which the walk moved P would be held
       behind the new P.
     - low
     - The specification states that a check, a set or a failure holds back the walk's
       result in its cycle, as the RTL does.
     - pipeline model run ``pipeline_startup``
   * - U9
     - An undo with no member left loaded ``present`` from a field of the walk that has no
       reset and keeps an older walk's value, so ``present`` could read 1 with the pointer
       unset.
     - low
     - Such an undo loads ``present`` with 0 and leaves ``highest`` alone.
     - found by reading the RTL; the presence-at-P assertion of every bench run checks the
       rule, but no run was seen to fail on the old form
