Release 1.3
===========

Release 1.3 mends one register fault of the release controller and adds a second round to the
ECO stage, laid out again in the base outline:

- With the only accepted header of a start taken back (a failed CRC, a fragment cut after its
  header, or its lane's soft reset), the pointer was unset again and ``STATUS`` bit 0 read 0, but
  ``POINTER`` kept the header's number (0x0210 in the failing case) instead of reading 0. The
  undo with no member left now loads P with 0 and P + 1 with 1, as a return to unset does. The
  bench's new test ``pointer_unset`` (in the ``rst_midtraffic`` run) failed on the old RTL in
  all six of its rounds, from the bench's own checks and from the reference model, and passes
  on the new one. Design review row C3 holds the case.
- The final stage hashes ``design.json`` without its bench, so a change of the bench alone no
  longer runs the ECO again.
- The ECO stage repairs setup and hold a second time on sign-off's extraction of its first
  round's database (below).

.. figure:: release_1_3.png

   The final database by unit, drawn by ``make unit-picture`` from this run's ``6_final.odb``.

The first run
-------------

``make gds`` of ff1c288 ran at ``NUM_CORES=8`` in a fresh clone with ``build/`` linked to an
empty folder::

    synth: done in 43 s
    floorplan: done in 39 s
    place_global: done in 168 s
    place: done in 188 s
    cts: done in 447 s
    route_global: done in 317 s
    route: done in 1525 s
    final: done in 1818 s
    gds: done in 1077 s

Global route had no overflow and read setup +0.01 ns at slow on its estimates (release 1.2:
-0.296 ns). Detailed routing converged to no violation. The ECO's balance saw clk's sinks from
3.528 to 3.786 ns and added 508 buffers (1,013 in release 1.2).

The clone then moved to c5f210d, which adds the bench's test, the reference model's rule and
documents. ``make signoff`` there kept every stage, since the final stage no longer reads the
bench. Its sign-off run failed one item::

    FAIL  slack        41 of 42 items passed, 133 s
        fail setup/func/slow_1p08V_125C: -0.06039 ns (at least 0),
        u_core.g_bank[1].u_bank_port.read_valid_reg/Q to
        u_core.u_egress.g_row[0].u_gate.u_cell_leaf4/GATE; 1 of 14183 endpoints miss

We stopped that run after the slack check, with its size, placement, structure, antenna,
parasitics, electrical, corners and crossings checks passed and the rest not run.

Cause
-----

The path runs from bank 1's ``read_valid`` through nine cells to the enable of an egress clock
gate. The ECO's path report after its functional repair had it at +0.337 ns. Three of its
nets were routed again by the ECO, and their loads in that report (59, 119 and 166 fF at slow)
rose to 75, 157 and 183 fF at sign-off. Their wire capacitance in sign-off's extraction of the
routed database before the ECO and of the final one grew by 12 to 33%:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - before the ECO
     - final
   * - ``_09108_`` (``_39890_``, nand4_1)
     - 50.2 fF
     - 65.4 fF
   * - ``net15344`` (``place15344``, buf_1)
     - 103.3 fF
     - 137.7 fF
   * - ``net15175`` (``place15175``, buf_2)
     - 130.9 fF
     - 147.2 fF

The first round judges every net that it routes again from placement estimates until the end,
so its setup margin of 0.2 ns did not cover them.

Fix
---

The final stage now extracts the first round's database with ``signoff run --only
parasitics`` and runs a second round in the hook of the final report: setup and hold in both
modes on that extraction, drivers over the capacitance limit, legal places and a new route of
the changed nets with antenna repair. Trials of the second round on the first run's database
stopped on EST-0104 (inconsistent parasitics state) at the first repair, until the estimate
and the extraction were read after the incremental global route had started. A trial at 4
threads then changed 16 cells and routed 35 nets again. The ECO's view went from -0.165 ns to
+0.252 ns, and sign-off's parasitics and slack checks on the trial's database passed (setup
+0.351 ns, hold +0.074 ns).

The sign-off run
----------------

``make signoff`` of 58f4006 ran in the same clone at ``NUM_CORES=8``. Synthesis to detailed
routing kept their databases, since their inputs were unchanged. Global route ran again with
unchanged inputs, because a run stopped in it had removed its stamp, and detailed routing then
kept its database. The final stage took 3,075 s (1,818 s with one round) and the GDS 1,009 s.
The first round repeated the first run's figures exactly (508 balance buffers, 1,197 cells
changed, 1,993 nets routed again), and the second round those of the trial::

    ECO final extraction
    worst slack max -0.165
    ECO: 16 cells new, resized or moved
    ECO: 35 nets routed again
    ECO after routing
    worst slack max 0.252
    worst slack min 0.058

The sign-off run printed::

    PASS  slack        42 of 42 items passed, 997 s
    PASS  lvs          24 of 24 items passed, 1414 s
    PASS  bench        20 of 20 items passed, 1836 s
    PASS  gatesim      24 of 24 items passed, 3787 s
    PASS  drc          3 of 3 items passed, 3827 s
    PASS  mutants      2 of 2 items passed, 4006 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants and 18 of 20 in control logic, with the same six
survivors as release 1.2. The coverage check measured 99.5% of lines and 99.1% of branches.
Every project check passed on the final database: floorplan, scan structure, scan shift, scan
case, clock report, kept corner on the database and the GDS, current density and the
four-state reset simulation::

    PASS floorplan_utilization: 56.6% of the free L (844944 um2 of cells in 1494033 um2), target 52%
    PASS chains: 16 chains of 398 398 398 398 398 398 398 398 398 398 397 398 398 398 398 397 flops
    PASS scan shift: 16 chains, 6366 flops, 462 cycles at 25 MHz, every bit out as shifted in
    clk registers     5627 pins  insertion  3.624 to  3.807 ns  skew  0.183 ns
    clock-path slew  15474 pins  worst  0.195 ns  limit 0.200 ns  over 0

The floorplan check on the placed database of the first run, which this run kept, read 46.6% of
the free L (695,937 um² of cells), so utilization at placement stays pending. CI of c5f210d, a
fresh clone with an empty home folder, passed in 28 minutes beside these runs, and its placed
database is byte-identical to this one.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.2
     - release 1.3
   * - drops at full load, one carrier 80% of the window behind
     - 0
     - 0
     - 0
   * - full-load throughput
     - 100%
     - 100%
     - 100%
   * - release decision to first word
     - at most 6 cycles
     - 6
     - 6
   * - core clock at slow with OCV, setup
     - 100 MHz
     - +0.168 ns on ``irq``
     - +0.351 ns (bank 2's ``read_valid`` to the egress's data registers); +0.460 ns on
       ``irq``, +0.529 ns on a carrier input
   * - hold at fast
     - met
     - +0.106 ns (func), +0.072 ns (shift)
     - +0.096 ns (func), +0.074 ns (shift)
   * - egress outputs against ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - setup +0.874 ns at fast, hold +1.894 ns at slow
     - setup +1.046 ns at fast, hold +1.353 ns at slow
   * - skew of clk at slow
     - within 0.3 ns
     - 0.2996 ns
     - 0.183 ns
   * - clock-path slew at slow
     - 0.2 ns
     - worst 0.191 ns of 16,067 pins
     - worst 0.195 ns of 15,474 pins
   * - die area
     - at most 8,457,200 um²
     - 8,433,404 um²
     - 8,433,404 um²
   * - utilization of the free L
     - 52%
     - 46.2% at placement, 56.3% final
     - 46.6% at placement, 56.6% final
   * - static IR drop
     - within 3%
     - 0.28% VDD, 0.43% VSS
     - 0.28% VDD, 0.41% VSS
   * - DC electromigration
     - none
     - worst 25.9% of a limit
     - worst 21.9% of a limit (a Metal1 rail)
   * - cells
     - about 31,000
     - 32,146
     - 32,140
   * - scan
     - 16 chains
     - 397 and 398 flops, 6,366 in all
     - 397 and 398 flops, 6,366 in all
   * - power on the workload
     - none set
     - 89.7 mW
     - 88.9 mW

The first round's balance left clk's sinks from 3.643 to 3.796 ns in the ECO's view, and the
second round's repairs do not touch clock nets. We did not look further into why the skew at
sign-off fell from 0.2996 to 0.183 ns.

Hand-off
--------

``make handoff handoff-check`` built the views from this run's final database and sign-off's
parasitics in the same clone at 58f4006 and read them back. OpenSTA on the netlist, the SPEF and
the SDC met each of the twelve worst-slack figures of the sign-off run within 0.1 ps. The LEF and
the three timing models have the same 56 pins, and KLayout read the GDS with one top cell and a
closed seal ring on every metal. The manifest names commit 58f4006 and the database's SHA-256
(``9ab61072bd0b...``). ``make pad-list bond-diagram`` wrote doc/pads.rst and the bond diagram
again from this run's pad ring: 80 bonded pins in pad order, no two wires crossing, longest wire
4,584 um at pin 44, as in release 1.2.

Release run
-----------

``signoff run --release`` on the same database, in the same clone at 58f4006 with a folder of its
own and ``-j 6``, beside CI and the hand-off checks, printed::

    PASS  mutants      2 of 2 items passed, 4214 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowbar_rsq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left the kit's extra rules out, since this is a release of over 10,000 cells, while the
DRC of the ``make signoff`` run included them. ``record`` held the figures to the runs/signoff.csv
that the sign-off run wrote. The release run judges no utilization of the L, which only the
project's floorplan check measures, so utilization stays pending at 46.6% at placement.

Not run
-------

The first run's sign-off was stopped after its slack check failed, so its DRC, LVS, bench,
gate simulation, mutant, power, IR and clock checks and the project's checks did not run on
that database. No single ``make signoff`` from an empty build folder was run at 58f4006: the
routing stages were kept from ff1c288 by their stamps. CI runs the flow from an empty folder
through global placement. The lag-growth bench case named in release 1.2's record (a carrier
measured at a lag of one sample whose lag then grows to 80% of the window) is still not run. No
ECO script or metal patch of release 1.2's layout was left out of this build.
