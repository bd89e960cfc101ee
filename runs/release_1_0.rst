Release 1.0
===========

Release 1.0 is commit 094dbab. We ran ``make signoff`` on it in a fresh clone with ``build/``
linked to an empty folder, at ``NUM_CORES=8``, and ``signoff run --release`` on the database
that it built, with a folder of its own. The chip is **not signed off**: the release run ends
SIGNOFF FAIL on setup at slow, shift hold, the clock slew at typical, slew and capacitance pins,
and the record of figures.

.. figure:: release_1_0.png

   The final database by unit, drawn by ``make unit-picture`` from the release run's
   ``6_final.odb``, in the colours of the placement picture. The release controller (red) lies
   in the north strip and along the west of channel B.

The run
-------

``make signoff`` started at 10:36 and ended after 267 minutes with exit status 2::

    synth: done in 50 s
    floorplan: done in 43 s
    place_global: done in 131 s
    place: done in 171 s
    cts: done in 337 s
    route_global: done in 546 s
    route: done in 9490 s
    final: done in 1395 s
    gds: done in 467 s

The sign-off run and the project's checks took the remaining 58 minutes, DRC 3,176 s of it.
Every stage's figures equal those of the release attempt's second run (*Release 1.0 attempt*),
whose inputs differed only in comments: detailed routing went through the same 130
iterations, the ECO changed the same 1,097 cells and routed the same 2,580 nets again, and
sign-off's slack, clocks and electrical items read the same to the last digit. Detailed
routing took 2 h 38 min against 2 h 12 min there, because the ECO trials of the run record
*ECO estimates on the release layout* shared the machine with it at 6 threads.

Verdicts
--------

The sign-off run inside ``make signoff`` printed::

    SIGNOFF FAIL crowbar_rsq (not signed off): 26 passed; failed: record; open: slack, clocks,
      electrical; not applicable: frozen, rebuilt, levels, faults

``record`` failed because runs/signoff.csv still held the figures of the make signoff of
2f49d94 (setup -0.183 against -1.589 ns, shift hold -1.627 against -0.834 ns, power 80.9
against 87.2 mW, cell area, wire length and excepted endpoints). Of the project's own checks,
``clock-report`` failed and the others passed.

``signoff run --release`` on the same database printed, with exit status 1::

    SIGNOFF FAIL crowbar_rsq (not signed off): 26 passed; failed: slack, clocks, electrical,
      record; not applicable: frozen, rebuilt, levels, faults

A release takes no pending item, so the three open groups count as failed there. Its DRC
noted that the kit's extra rules were not run, since the release has over 10,000 cells. It ran
591 deck rules and the density rules, against 863 in the run inside ``make signoff``, and both
found no violation. A separate ``signoff run --record`` of the same database then wrote
runs/signoff.csv and printed::

    SIGNOFF OPEN crowbar_rsq (not signed off): 26 passed; open: slack, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - from
   * - drops at full load, one carrier 80% of the window behind
     - 0
     - 0
     - bench
   * - full-load throughput
     - 100%
     - 100%
     - bench
   * - release decision to first word
     - at most 6 cycles
     - 6
     - bench
   * - words after an ``eg_ready`` fall
     - at most 12
     - 2
     - bench
   * - core clock at slow with OCV, setup
     - 100 MHz
     - -1.589 ns on 10 of 13,866 endpoints, ``set_seq`` and ``set_lane`` to ``bitmap`` and
       ``set_seq``
     - slack
   * - hold
     - met at slow and fast
     - func met at every corner (+0.100 ns at fast); shift -0.834 ns at slow on 7 endpoints
       and -0.246 ns at typical, met at fast (+0.064 ns)
     - slack
   * - egress outputs against ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - setup +1.334 ns at slow and +0.895 ns at fast, hold +1.027 ns at slow and +2.517 ns at
       fast
     - own OpenSTA session with sign-off's SPEF (setup and hold to ``eg_data`` and
       ``eg_valid``)
   * - clocks
     - sign-off's clocks check
     - clock slew at typical 150.69 ps against 150 on 4 egress register clock pins; every port
       skew passes (shift at slow 0.710 ns against 1.2)
     - clocks
   * - skew of clk at slow
     - within 0.3 ns
     - 1.034 ns over 5,563 registers (insertion 3.756 to 4.789 ns)
     - ``make clock-report``
   * - clock-path slew at slow
     - 0.2 ns (constraints)
     - 109 of 14,754 tree pins over, worst 0.681 ns at a balance buffer's input
     - ``make clock-report`` (fails)
   * - slew and capacitance
     - the kit's limits
     - 15 slew pins (worst 3.228 ns at a bank port's ``buffer_data[12]`` against 2.507) and 7
       capacitance pins (worst ``hold22478/X``, 487 fF against 300) at slow
     - electrical
   * - die area
     - at most 8,457,200 um²
     - 8,433,404 um²
     - goals
   * - utilization of the free L
     - 52%
     - 46.3% at detailed placement, 56.1% on the final database
     - ``make floorplan-check``
   * - kept corner
     - empty
     - no row, cell, SRAM or Metal1 to Metal5 shape on the database or the GDS but fill
     - ``make kept-corner kept-corner-gds``
   * - static IR drop per rail
     - within 3%
     - 0.30% on VDD, 0.43% on VSS (5.1 mV)
     - ir
   * - DC electromigration
     - none
     - none (worst 21.3% of a limit, Metal1 and TopVia2)
     - ``make current-density``
   * - DRC, LVS, antennas
     - clean
     - clean
     - drc, lvs, antenna
   * - cells
     - about 31,000
     - 31,994 logic cells
     - size
   * - scan
     - 16 chains, full scan, 25 MHz shift
     - 16 chains of 393 to 394 flops, all 6,302 flops; shift simulation passes
     - ``make scan-check scan-sim``
   * - power on the workload
     - none set
     - 87.2 mW at typical
     - power

Hand-off
--------

``make handoff handoff-check`` built the views from the release database and read them back in
2 minutes. OpenSTA on the netlist, sign-off's SPEF and the SDC met every one of the twelve
worst-slack figures of the sign-off run to 0.0 ps, the LEF and the three timing models have the
same 56 pins, and KLayout read the GDS with one top cell and a closed seal ring on every metal.
The manifest names commit 094dbab and the database's SHA-256. ``make pad-list bond-diagram``
regenerated doc/pads.rst and the bond diagram from the release database's pad ring (80 bonded
pins, no crossing, longest wire 4,584 um at pin 44).

What is open
------------

- Setup at slow, -1.589 ns. The release controller's bitmap set paths run from the north strip
  across bank row 4 to channel B and back. The ECO's fanout buffers on them drive 0.43 to
  0.53 pF, and its placement estimates saw a quarter of that (run record *ECO estimates on
  the release layout*). The controller has no compact home yet.
- Shift hold at slow, -0.834 ns, on scan inputs of chain heads fed from the carrier data pads.
  The ECO's shift repair judged these nets on estimates that read up to about 1 ns more slack.
- Clock slew at typical, 150.69 ps on the four registers of one egress clock gate copy
  (``sg13g2_slgcp_1`` driving 4 flops over about 45 um by 38 um). The tree is built to 0.2 ns
  at slow, which does not hold 150 ps at typical.
- Skew of clk, 1.034 ns at slow, and 109 clock-path pins over 0.2 ns. The balance buffers load
  the upper tree levels (``clktree_7_2`` drives 676 fF) and were judged on placement estimates
  at the tree step, where the spread read 0.294 ns.
- Fifteen slew and seven capacitance pins, on bank port data inputs and on the ECO's own hold
  buffers.
- Utilization at placement, 46.3% against 52%. The die area goal is met.

Not run
-------

The kit's extra DRC rules in the release run (sign-off leaves them out of a release above
10,000 cells). The release run's own
``record`` compared with the figures of 2f49d94, since runs/signoff.csv was rewritten only
after it.
