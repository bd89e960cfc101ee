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
comment, and trial 1's in the changes that it led to. The first trial ran before the review's findings were
in, to find faults in the scripts. The second ran after them.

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
the base run. The wire is 14% longer, because the release controller spreads down the egress
strip and its cells stand closer together. Setup after repair matches the base run's, whose
sign-off read +0.535 ns from +0.056 ns at global route, so a full ``make signoff`` of the
narrow outline was started.
