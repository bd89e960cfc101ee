Narrow outline
==============

The base outline is set in width by row 3, where banks 6 and 7 and the metadata SRAM must fit
east of the kept corner. Utilization at placement is the one target it misses, at 45.7% of the
free L against 52% after three outline attempts (run record *Outline attempts and the release
controller's home*). This is the fourth attempt. It takes the metadata SRAM out of row 3 and
stands it turned (R270) on row 2's east end with its pins facing west into channel B, so that
rows 1 and 2 set the width. The design and its arithmetic are in *CROWBAR-RSQ floorplan*,
section Narrow outline, and the review of it in *CROWBAR-RSQ design review*, rows N1 to N3.
The outline is built with ``make OUTLINE=narrow``, and the default build still makes the base
outline.

Both trials ran in folders of their own, at 4 threads, beside the release 1.1 build, from
uncommitted versions of the scripts that b73168a holds. Trial 2's differ from b73168a in one
comment, and trial 1's in the changes that it led to. The first trial ran before the review's
findings were in, to find faults in the scripts. The second ran after them.

Trial 1: south strip 50 um
--------------------------

Core 2634.72 by 1576.26 um, die 3375 by 2422 um. Global placement finished, and legalization
moved cells by at most 181 um. The detailed placer's improvement step then failed::

    [INFO DPL-0310] Assigned 38943 cells into segments.  Movement in X-direction is 46021440.000000, ...
    [WARNING DPL-0200] Unexpected displacement during legalization.
    [INFO DPL-0314] Found 406 site alignment problems.
    [INFO DPL-0311] Found 292 overlaps between adjacent cells.
    [ERROR DPL-0033] detailed placement checks failed.

The failing cells lay between x 2300 and 2900 um and y 1500 and 1700 um, over and beside the
turned SRAM. In a scratch session on the resized database, ``improve_placement`` gave the same
warning with the SRAM in place, and assigned every cell with no movement and no violation once
the SRAM instance was deleted. The step takes the turned SRAM for an upright one, whose
footprint reaches 100 um higher (OpenROAD issue 10677, macro orientation not set up for the
improvement step). The narrow outline now legalizes without the improvement step
(``ENABLE_DPO = 0``).

The picture shows global placement. The release controller (red) fills channel B east of the
corner, the gap over the SRAM and the strip east of bank 7, and runs down the egress strip
beside row 2.

.. figure:: narrow_outline_trial1.png

   Trial 1 after global placement and repair, by unit.

Counted as the review asked, with the union of the corner and the SRAM halos taken from the
core, the cells filled 52.2% of the free L (685,241 of 1,313,472 um²), too close to the target.
The south strip went from 50 to 45 um for the second trial (review row N2).

Trial 2: south strip 45 um
--------------------------

Core 2634.72 by 1572.48 um, the same die. The flow ran to global route.

.. figure:: narrow_outline_trial2.png

   Trial 2 after detailed placement, by unit.

.. list-table::
   :header-rows: 1

   * - figure
     - base outline (make signoff of 38c6ec4)
     - narrow trial 2
   * - core
     - 2741.76 x 1587.60 um
     - 2634.72 x 1572.48 um
   * - die
     - 8,433,404 um²
     - 8,174,250 um²
   * - utilization at placement (floorplan check)
     - 45.7% (683,334 of 1,494,033 um²)
     - 52.5% (685,676 of 1,306,833 um²)
   * - legalization, total and largest move
     - 91,707 um, 363.6 um
     - 113,255 um, 268.9 um
   * - setup at slow at global route, before and after repair
     - -1.733, +0.056 ns (126 endpoints)
     - -1.260, +0.055 ns (313 endpoints)
   * - global route overflow
     - 0
     - 0
   * - wire length at global route
     - 4.52 m
     - 5.15 m

The floorplan check passed every rule on the placed database, ``macro_orientation`` included
(bank 7's pin edge faces 113 um over the SRAM). The worst setup path after repair runs from the
egress's ``entry_valid[0]`` to the release controller's ``restart_mark[3]``, the same class as in
the base run. The wire is 14% longer. The picture shows the release controller spread down the
egress strip, and the cause of the extra wire was not traced further. Setup after repair matches the base run's, whose
sign-off read +0.535 ns from +0.056 ns at global route, so a full ``make signoff`` of the
narrow outline was started.

make signoff of the narrow outline
----------------------------------

We ran ``make signoff OUTLINE=narrow`` of b73168a in a fresh clone with ``build/`` linked to an
empty folder, at ``NUM_CORES=4``, from 04:18, beside the release 1.1 build. Its placed database is
the same file as trial 2's (52.5% at placement), and global route gave trial 2's figures again
(5,151,254 um of wire, setup +0.055 ns after repair)::

    synth: done in 50 s
    floorplan: done in 45 s
    place_global: done in 231 s
    place: done in 182 s
    cts: done in 330 s
    route_global: done in 497 s
    route: done in 4363 s
    final: done in 4831 s
    gds: done in 959 s

Detailed routing ended with no violation, in 73 minutes against 30 for the base layout at 8
threads. The ECO stage took 81 minutes, with five rounds of routing as in the base run. Its clock balance
and repairs, against the 38c6ec4 run:

.. list-table::
   :header-rows: 1

   * - ECO step
     - base outline (38c6ec4)
     - narrow outline
   * - clk sinks on sign-off's extraction, before the balance
     - 3.398 to 3.710 ns
     - 3.249 to 3.617 ns
   * - balance buffers added
     - 985
     - 611
   * - capacitance misses found by the limit repair
     - 264
     - 468
   * - buffers added by the limit repair
     - 235 on 280 nets
     - 400 on 491 nets
   * - setup endpoints repaired on the estimates
     - none missed
     - 11
   * - functional hold endpoints, hold buffers
     - 329, 306
     - 129, 129
   * - shift hold endpoints, hold buffers
     - 176, 83
     - 185, 59
   * - cells new, resized or moved, nets routed again
     - 1,742 and 2,709
     - 1,347 and 2,211

The flow's own final report read a worst slack of +0.20 ns, against +0.62 ns for the base
layout. Sign-off then failed on setup and slew::

    FAIL  electrical   13 of 19 items passed, 804 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst _37779_/A2 4.333 ns (at most 2.507), ...
    FAIL  slack        41 of 42 items passed, 808 s
            fail setup/func/slow_1p08V_125C: -0.14844 ns (at least 0), u_core.g_bank[0].u_bank_port.read_valid_reg/Q
              to u_core.u_egress.g_row[2].data[26]_reg/D; 10 of 14086 endpoints miss, by 0.6544 ns in all

*Slew.* The 22 pins lie on about ten nets, each driven by a repair buffer in or beside the
channels. Detailed routing took them four to eleven times their span, mostly on Metal5:

.. list-table::
   :header-rows: 1

   * - net
     - span of its pins
     - routed
     - on Metal5
   * - ``net21633`` (``wire21633``, three gates in channel A)
     - 996 x 68 um
     - 4,988 um
     - 3,116 um
   * - ``net21713`` (``fanout17334``, ``fanout17188`` and others)
     - 662 x 397 um
     - 7,506 um
     - 5,249 um
   * - ``net14872``
     - 1,067 x 3 um
     - 4,684 um
     - 3,840 um
   * - ``net21611``
     - 1,034 x 4 um
     - 5,018 um
     - 3,566 um

The ECO judged these nets on estimates of their placed length, so its limit repair saw none of
this. The base layout's sign-off had no slew pin over, its wire at global route was 4.52 m
against 5.15 m here, and the narrow layout packs the same cells into 13% less free area.

*Setup.* The failing paths run from bank 0's ``read_valid`` (row 1, west end) to the egress's
row registers in the east strip, about 2.4 mm. The net is buffered by placement's repair with
``sg13g2_buf_1`` and ``buf_2`` cells driving 170 to 240 fF each (slews of 0.5 to 1.2 ns), and
the last gate, ``_37262_`` (``a221oi_1``), drives 115 fF with 2.28 ns of slew. The ECO's setup
repair found no violation on its estimates.

Every other check of that sign-off run passed: ``lvs``
(24 of 24 items, so the turned SRAM's pins and its supply through the TopMetal1 via stacks are
on their nets), ``clocks`` (25 items), ``ir`` (0.27% on VDD and 0.47% on VSS, against 0.25% and
0.40% for the base layout), ``power`` (87.95 mW summed over sign-off's instance powers, against
87.05 mW), ``drc`` (863 rules with the kit's extra rules, no marker, 3,136 s), ``antenna``,
``equiv``, ``crossings``, ``grid``, ``routing``, ``macros``, ``gatesim``, ``mutants`` and the
bench. Hold met, worst +0.065 ns. The run ended::

    SIGNOFF FAIL crowbar_rsq (not signed off): 27 passed; failed: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Its ``--record`` wrote this run's figures to runs/signoff.csv in its own clone only, and the
committed file keeps release 1.1's. Against the 38c6ec4 run the final database holds 837,652
against 828,448 um² of cells and 4.55 against 3.72 m of wire, in a die of 8,174,250 um².

.. figure:: narrow_outline_signoff.png

   The final database of the narrow outline's make signoff, by unit.

Of the project's checks that follow, the floorplan check passed every rule on the final
database (64.1% of the free L), the scan checks passed, and the clock report found no
clock-path pin over 0.2 ns (worst 0.197 ns at slow). It reads clk's skew at slow as 0.365 ns
(insertion 3.439 to 3.803 ns), over the 0.3 ns target, against 0.286 ns in the base layout.
The kept corner (database and GDS), current density (worst 32.4% of a limit, a Metal1 rail,
against 21.8%) and four-state reset checks passed.

So the fourth outline attempt meets the utilization target at placement (52.5%) and the die
shrinks by 3.1%, but its first ``make signoff`` misses setup by 0.148 ns and the slew limit on
22 pins, on routes that detailed routing took far round, and clk's skew by 0.065 ns. Release 1.1 stays the released layout
and the default build, and the variant stays behind ``OUTLINE=narrow`` for the next closure
round: repair of the long repair-buffered nets on sign-off's extraction of the routed database,
stronger drivers on bank 0's ``read_valid`` to the egress, and the clock balance on this layout.
