Release 1.4
===========

Release 1.4 moves the VDD and VSS core rings from 4 um to 5 um apart, so that the TopMetal2
ring sides meet the kit's recommended space beside wide lines (TM2.bR). The RTL, the
constraints and every other flow script are those of release 1.3.

.. figure:: release_1_4.png

   The final database by unit, drawn by ``make unit-picture`` from this run's ``6_final.odb``.

Cause
-----

TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um where the two run side
by side for more than 50 um. The core ring is drawn on TopMetal1 (west and east sides) and
TopMetal2 (south and north sides), 10 um wide with 4 um between the two nets. On the floorplan
database of a build of afa26dc (release 1.3's layout), made beside this run, the south sides
read VDD 387.3 to 397.3 um and VSS 401.3 to 411.3 um, and the north sides VSS 2007.9 to 2017.9
um and VDD 2021.9 to 2031.9 um, each from x 355.58 to 3126.34 um. The middles of the two gaps,
(1740.96, 399.30) and (1740.96, 2019.90), are the two places of the rule's miss.

Sign-off's DRC deck does not run the kit's recommended rules. The kit's deck runs TM2.bR in
its TopMetal2 table, but its separation check between the layer and the layer's wide parts is
shielded, and a line's own drawn shape then hides its neighbours. On the afa26dc GDS the kit's
``run_drc.py --table=topmetal2`` ran the rule and found nothing::

    Executing rule TM2.bR
    KLayout DRC run for tables 'topmetal2' completed in 77.52 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The same happens on two 10 um lines 4 um apart in a layout of their own.

Fix
---

``flow/scripts/pdn.tcl`` sets the ring spacing to 5 um. The inner (VSS) ring keeps its place,
and the outer (VDD) ring moves out by 1 um. The pad straps' log lines, with their widths, cut
counts and feed points, are the same as in the afa26dc build, and so is
``reports/power_sources.txt``, so ``signoff/crowbar_rsq.sources.toml`` is unchanged. The placed
database holds every instance at the same place, orientation and master as the afa26dc build's,
and so does the clock tree's database.

``make drc-recommended`` runs ``scripts/check_drc_recommended.py`` on the GDS. It measures the
rule with shielding off and counts a gap found from both sides once. On the afa26dc GDS it
failed with the two places of the miss::

    FAIL drc_recommended_TM2.bR: 2 gaps under 5.0 um beside a TopMetal2 line wider than 5.0 um,
    over a run of more than 50.0 um: (1740.96, 399.30) 4.00 um apart, (1740.96, 2019.90) 4.00 um apart

``make drc-recommended-selftest`` passed: a 10 um line fails at 4.99 um from another and
passes at 5 um, and a 5 um line passes at 4 um.

The sign-off run
----------------

``make signoff`` of 5e9fde2 ran at ``NUM_CORES=8`` in a fresh clone with ``build/`` linked to an
empty folder, beside the afa26dc build and CI for part of its time::

    synth: done in 48 s
    floorplan: done in 39 s
    place_global: done in 197 s
    place: done in 187 s
    cts: done in 463 s
    route_global: done in 418 s
    route: done in 2360 s
    final: done in 5733 s
    gds: done in 1096 s

Global route had no overflow, and detailed routing converged to no violation. The ECO's balance
added 573 buffers (508 in the afa26dc build) and its first round changed 1,258 cells (1,197).
The second round read -0.212 ns on sign-off's extraction of the first round's database,
changed 25 cells, routed 54 nets again and ended at +0.243 ns setup and +0.086 ns hold in its
own view. The sign-off run printed::

    PASS  slack        42 of 42 items passed, 1136 s
    PASS  lvs          24 of 24 items passed, 1676 s
    PASS  bench        20 of 20 items passed, 3418 s
    PASS  gatesim      24 of 24 items passed, 3973 s
    PASS  drc          3 of 3 items passed, 4074 s
    PASS  ir           2 of 2 items passed, 4250 s
    PASS  mutants      2 of 2 items passed, 4258 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC ran 863 rules, the kit's extra rules included. Every project check passed on the final
database::

    PASS floorplan_utilization: 56.6% of the free L (845835 um2 of cells in 1494033 um2), target 52%
    PASS scan shift: 16 chains, 6366 flops, 462 cycles at 25 MHz, every bit out as shifted in
    clk registers     5627 pins  insertion  3.637 to  3.812 ns  skew  0.175 ns
    clock-path slew  15603 pins  worst  0.197 ns  limit 0.200 ns  over 0
    PASS drc_recommended_TM2.bR: 0 gaps under 5.0 um beside a TopMetal2 line wider than 5.0 um,
    over a run of more than 50.0 um

The floorplan check on this run's placed database read 46.6% of the free L (695,937 um² of
cells), as in release 1.3, so utilization at placement stays pending. CI of 5e9fde2, a fresh
clone with an empty home folder, passed beside this run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.3
     - release 1.4
   * - core clock at slow with OCV, setup
     - 100 MHz
     - +0.351 ns (bank 2's ``read_valid`` to the egress's data registers); +0.460 ns on ``irq``
     - +0.324 ns (bank 1's ``read_valid`` to the enable of an egress clock gate); +0.455 ns
       on ``irq``
   * - hold at fast
     - met
     - +0.096 ns (func), +0.074 ns (shift)
     - +0.102 ns (func), +0.073 ns (shift)
   * - egress outputs against ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - setup +1.046 ns at fast, hold +1.353 ns at slow
     - setup +1.050 ns at fast, hold +1.344 ns at slow
   * - skew of clk at slow
     - within 0.3 ns
     - 0.183 ns
     - 0.175 ns
   * - clock-path slew at slow
     - 0.2 ns
     - worst 0.195 ns of 15,474 pins
     - worst 0.197 ns of 15,603 pins
   * - utilization of the free L
     - 52%
     - 46.6% at placement, 56.6% final
     - 46.6% at placement, 56.6% final
   * - static IR drop
     - within 3%
     - 0.28% VDD, 0.41% VSS
     - 0.29% VDD, 0.41% VSS
   * - DC electromigration
     - none
     - worst 21.9% of a limit (a Metal1 rail)
     - worst 21.9% of a limit (a Metal1 rail)
   * - TopMetal2 space beside wide lines (TM2.bR)
     - the kit's recommended rule
     - two gaps of 4 um (afa26dc build)
     - none
   * - power on the workload
     - none set
     - 88.9 mW
     - 89.1 mW

The bench figures, the die area, the cell count (32,140), the scan chains, the mutants (26 of
30, 18 of 20 in control) and the coverage (99.5% of lines, 99.1% of branches) were measured
again in this run and equal release 1.3's.

Hand-off
--------

``make handoff handoff-check`` built the views from this run's final database and sign-off's
parasitics in the same clone and read them back. The clone had moved to 15b2507, which adds
only this run's runs/signoff.csv, so the manifest names that commit and the database's SHA-256
(``19b4446c90e2...``). OpenSTA on the netlist, the SPEF and the SDC met each of the twelve
worst-slack figures of the sign-off run within 0.1 ps. The LEF and the three timing models have
the same 56 pins, and KLayout read the GDS with one top cell and a closed seal ring on every
metal. ``make pad-list bond-diagram`` wrote doc/pads.rst and the bond diagram again from this
run's pad ring: 80 bonded pins in pad order, no two wires crossing, longest wire 4,584 um at
pin 44, as in release 1.3.

Release run
-----------

``signoff run --release`` on the same database, in the same clone at 15b2507 with a folder of its
own and ``-j 8``, beside the hand-off checks, printed::

    PASS  mutants      2 of 2 items passed, 3638 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowbar_rsq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left the kit's extra rules out, since this is a release of over 10,000 cells, while the
DRC of the ``make signoff`` run included them. ``record`` held the figures to the runs/signoff.csv
that the sign-off run wrote. A first release run, started beside the sign-off run, was stopped
after its slack check, because its record would have been held to release 1.3's figures.

Not run
-------

The kit's other recommended rules (bond pads, MIM capacitors and the npn substrate tie) were
not run. The narrow outline, which uses the same power grid script, was not built again. The
lag-growth bench case named in release 1.2's record is still not run.
