make signoff with the crossbar at the channel mouths
====================================================

We ran ``make signoff`` of 95fa715 (the bus registers at the channel mouths, run record
*Crossbar bus registers at the channel mouths*) in a fresh clone with ``build/`` linked to an
empty folder, at ``NUM_CORES=12``. Every stage ran from the committed files:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement, placement
     - 31, 28, 125, 147 s
     - the same databases as the trial of variant A at 7 threads
   * - clock tree, global route
     - 261, 212 s
     - setup +0.060 ns and hold +0.047 ns in the flow's view, no overflow
   * - detailed routing
     - 1,132 s
     - 0 violations after 13 iterations, against 1,722 s for 9085fce
   * - final stage (sign-off's extraction of the routed database and the ECO)
     - 1,439 s
     - the ECO's route converged to 0 violations, with 2 antenna nets left after three rounds
   * - GDS, seal ring and fill
     - 496 s
     -

The ECO stage now converges. In 9085fce it stalled at about 171 violations over row 2, where
the crossbar's write bus crossed banks 4 and 5. Here it rerouted 1,889 nets round 721 new,
resized or moved cells and reached no violation after three iterations, then after each of the
three antenna rounds.

The ECO's own figures, on sign-off's parasitics of the routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after the ECO (its own view)
   * - setup WNS, functional mode
     - -0.064 ns
     - +0.349 ns
   * - hold WNS, functional mode
     - +0.039 ns
     - +0.100 ns (24 hold buffers)
   * - hold WNS, shift mode
     - -2.419 ns
     - +0.050 ns (83 hold buffers)

Sign-off of the final database
------------------------------

We ran ``signoff run --only slack,electrical,clocks,routing,antenna`` on ``6_final.odb`` in a
folder of its own while ``make signoff`` went on::

    SIGNOFF FAIL crowbar_rsq (not signed off): 1 passed; failed: antenna, clocks; open: slack,
      electrical

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - 95fa715
   * - setup WNS at slow, functional mode
     - -1.589 ns on 10 endpoints
     - +0.559 ns (``rx1_data[2]`` to its capture flop)
   * - hold WNS, functional mode, slow / typical / fast
     - met
     - +0.244 / +0.144 / +0.059 ns
   * - hold WNS, shift mode, slow / typical / fast
     - -0.834 / -0.246 ns / met
     - -0.310 / +0.065 / -0.003 ns
   * - capacitance pins over at slow
     - 7
     - 1 (bank 7's ``capture[31]`` output, 312.5 fF against 300)
   * - slew pins over at slow
     - 15
     - 0
   * - clocks
     - clock slew at typical 150.69 ps on 4 pins
     - every item passes; only the pending row of release 1.0 fails
   * - antenna nets
     - 0
     - 2 (ratios 455.7 on Metal5 and 279.1 on Metal3, against 200)
   * - routed wire, router violations
     - see *Release 1.0*
     - 3.69 m, 0

``make signoff`` then ran the whole sign-off on the same database::

    SIGNOFF FAIL crowbar_rsq (not signed off): 25 passed; failed: antenna, clocks, record; open:
      slack, electrical; not applicable: frozen, rebuilt, levels, faults

DRC (863 rules and density) and LVS (24 items) passed, static IR drop read 0.24% on VDD and
0.39% on VSS, and the workload's power 86.3 mW. ``record`` failed because runs/signoff.csv still
held release 1.0's figures. Of the project's own checks only the floorplan check ran (55.2% of
the free L on the final database), because we stopped ``make signoff`` there to run the ECO
stage again in the same clone (below).

The four shift hold misses at slow are carrier data pads' paths to their capture flops' D pins
(``rx1_data[0]`` -0.310 ns, then -0.067, -0.040 and -0.021 ns), which also feed the chain heads.
The one at fast is a lane FIFO's pointer synchronizer in shift mode (-0.0026 ns).

Causes of what was left
-----------------------

- **Shift hold at the carrier pads.** The ECO's view of the worst pad path read +0.050 ns and
  sign-off -0.310 ns. We ran the stage again by hand on the same routed database and printed the
  path right after the shift repair: its last delay cell drove 105 fF there, with 1.040 ns of delay, against 49 fF and 0.809 ns in sign-off's
  extraction. The repair estimates a new cell's net from its first place, and the net runs to
  both the capture flop and the chain head. Three other fixes were run by hand on the same
  routed database and dropped. A second repair pass after legalization saw no violation,
  apparently because the estimates were not renewed. The same pass after estimating the
  parasitics again and reading the extraction over them reported -0.806 ns, then ended at its
  margin without inserting a cell. Taking the antenna diodes off their nets during the repair
  left the same path unchanged. The pad paths also bind setup in the functional
  mode (+0.559 ns), so their delay cannot grow freely.
- **Capacitance.** The extraction that the ECO reads is nominal, and its SPEF files are the same
  for every corner. Sign-off's notes scale the slow corner's capacitance by 1.12. ``capture[31]``
  of bank 7 drives a 770 um net to the read OR in channel A, which the ECO did not see over its
  limit; 312.5 fF over 1.12 is 279 fF, which we infer and did not read.
- **Antennas.** Three rounds of repair left two nets.
- **Clocks.** The pending row was release 1.0's, and nothing fails under it.

The ECO stage again
-------------------

Three changes to ``flow/scripts/eco.tcl`` followed (386cf49), each at the cause above:

- In the repair's shift view the tester's inputs arrive at 0.6 ns instead of the shift mode's
  1.0 ns. This adds delay on the input paths alone, and their shift setup has the whole 40 ns.
  Their functional setup is the chip's worst and went from +0.559 to +0.555 ns. A hold margin
  would not do: in a view of the first ECO's final database with sign-off's extraction, 4,844
  shift endpoints lay within 0.2 ns at fast.
- The repairs hold every driver to 300 fF over 1.12, the factor that sign-off applies at slow.
- Antenna repair runs up to six rounds.

We pulled these commits into the same clone and ran ``make gds power-sources`` at
``NUM_CORES=10``. Every stage up to detailed routing was kept, since its inputs had not changed,
and the final stage ran again in 1,699 s. The repair inserted 243 buffers on 313 nets (74 on 47
before), 24 functional and 99 shift hold buffers, and resized 41 drivers. Its route rerouted
2,325 nets and reached no violation, and the antenna rounds read 63, 10, 2, 2, 1 and 0 nets.

A partial sign-off of the new ``6_final.odb`` read::

    SIGNOFF FAIL crowbar_rsq (not signed off): 2 passed; failed: slack, clocks; open: electrical

``slack`` and ``clocks`` failed only on their pending rows, since nothing failed under them, so
both rows were removed before the whole run.

.. list-table::
   :header-rows: 1

   * - item
     - first ECO (95fa715)
     - second ECO (386cf49)
   * - setup WNS at slow, functional mode
     - +0.559 ns
     - +0.555 ns
   * - hold WNS, functional mode, slow / typical / fast
     - +0.244 / +0.144 / +0.059 ns
     - +0.207 / +0.123 / +0.048 ns
   * - hold WNS, shift mode, slow / typical / fast
     - -0.310 / +0.065 / -0.003 ns
     - +0.165 / +0.106 / +0.026 ns
   * - removal WNS, shift mode, slow
     - not read
     - +0.253 ns
   * - capacitance pins over at slow
     - 1 (312.5 fF)
     - 1 (``_37670_/Y``, 309.4 fF)
   * - antenna nets
     - 2
     - 0
   * - routed wire
     - 3.69 m
     - 3.70 m

The capacitance pin left is an ``sg13g2_inv_1`` on channel A's bus row bit 2. Its net spans
950 um and carries 21 antenna diodes, which this ECO's antenna rounds added after its last limit
check; the net had none in the routed database or after the first ECO. We did not run the stage a third time.

The whole sign-off
------------------

With the slack and clocks rows removed from signoff/pending (33c052c, pulled into the same
clone), ``make signoff`` kept every stage and ran the whole sign-off with ``--record`` and the
project's own checks::

    SIGNOFF OPEN crowbar_rsq (not signed off): 28 passed; open: electrical; not applicable: frozen,
      rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 42 of 42 items; setup +0.555 ns at slow, hold +0.026 ns (shift, fast)
   * - clocks
     - 25 of 25 items
   * - electrical
     - open: ``_37670_/Y`` at 309.4 fF against 300 at slow, in both modes
   * - DRC, LVS, antenna
     - clean (863 rules and density), 24 of 24 items, no net
   * - IR drop
     - 0.25% on VDD, 0.39% on VSS
   * - power on the workload
     - 86.4 mW
   * - floorplan, scan, kept corner, current density, reset
     - pass (55.8% of the free L on the final database; 16 chains of 393 to 395 flops)
   * - ``make clock-report``
     - fails: clk skew 0.800 ns at slow against 0.3, and 29 clock-tree pins over 0.2 ns at slow
       (worst 0.422 ns at the ``eg_clk`` pad input)

Afterwards ``make worst-paths``, ``make handoff`` and ``make handoff-check`` ran in the same
clone on the same database. The views read back with no failure, and OpenSTA on them matched
sign-off's setup and hold in both modes at every corner. No run was made from a clone started at
33c052c itself.

.. figure:: make_signoff_mouths.png

   The final database of 386cf49 by unit (``units.tcl`` and ``layout_image.py``).
