Release 1.0 attempt
===================

Release 1.0 was to be one ``make signoff`` from a fresh clone with ``build/`` linked to an empty
folder, and ``signoff run --release`` on its database. The run below did not reach sign-off
within the session, so release 1.0 has not been made and neither verdict exists. Its layout has
the forward restart of design review S5, the clock tree balance and test clock mux level of the
run record *Clock tree balance*, and the ECO stage's shift hold repair, limit resizing and diode
removal. It ran at ``NUM_CORES=8``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - what ran
     - outcome
   * - 1
     - 0ed4aa5
     - fresh clone, empty ``build/``, from synthesis
     - detailed routing stalled at 107 violations after 14 iterations, the last taking over 17 minutes, and the run was stopped by hand
   * - 2
     - a5049a6
     - same clone: floorplan to routing again, synthesis kept since its inputs were unchanged
     - detailed routing reached 0 violations after 38 iterations, and the reroutes after the two antenna repair rounds reached 0 too; the route stage took 2 h 12 min (37 min in the make signoff of 2f49d94)
   * - 2, final stage
     - 321e297
     - ECO stage, pulled into the clone during detailed routing
     - final stage done in 1,595 s; the GDS step was stopped by hand at the session's time limit, so no sign-off run followed

The commits between 0ed4aa5 and a5049a6 are the Metal4 blockage below, comment-only style
edits of flow scripts and run records. The stamps hash every input's content, so the comment
edits alone made the floorplan and every later stage run again. 321e297 differs from a5049a6
in ``flow/scripts/eco.tcl`` (the two ECO fixes below), an input of the final stage only, and in
documents and run records. It was pulled into the clone during detailed routing, before the
final stage started.

Detailed routing over bank 7
----------------------------

Synthesis to global routing were as in trial I of the clock tree trials (0 overflow, setup
-1.337 ns on three endpoints and hold -0.131 ns on one after the global route repair, in the
flow's two-corner view). Detailed routing then went::

    28538  11518  10960  570  183  158  139  128  125  125  119  119  110  107

and the violations were shorts between signal nets and VDD or VSS on Metal4, inside bank 7
(x 2315 to 2328 um, y 1480 to 1754 um)::

    violation type: Short
        srcs: net:net13352 net:VSS
        bbox = (2314.9400, 1629.0350) - (2315.1400, 1633.5250) on Layer Metal4

The nets join channel B below bank 7 (y about 1440 um) to the north strip above it (y about
1900 um). The SRAM's LEF leaves Metal4 tracks between its upright supply pins, so the router
crossed the macro there and then could not clear the shorts with the supply pins. Commit
a5049a6 puts a routing blockage on Metal4 over each SRAM but for a 20 um band at its pin edge.
Global routing's resources and result did not change (the macro's own obstructions already
close that area to it), but detailed routing could no longer take the gaps, and its
violations moved to TopMetal1 and Metal5 beside bank 7 and cleared::

    28292  11463  11039  546  205  ...  57  57  116  63  44  33  ...  8  15  6  6  2  2  2  0

The reroutes after the two antenna repair rounds started at 7,761 and 3,177 violations and
took 55 and 45 iterations to reach 0.

ECO stage on the new layout
---------------------------

The ECO session's own figures on sign-off's parasitics of the routed database (two corners
loaded, its own view, not sign-off's)::

    ECO routed database                     setup -0.565 ns, hold -0.066 ns
    ECO functional mode repaired            setup +0.200 ns, hold +0.100 ns
    ECO shift mode                          hold -2.628 ns
    ECO shift mode repaired                 hold +0.056 ns (31 hold buffers)
    ECO functional mode after the shift repair  setup +0.200 ns, hold +0.100 ns

It moved 4 stranded diodes before the repairs and 21 after them, resized 1 driver over a limit,
and left two input pins at 2.78 ns of slew against 2.51 ns in its view.

ECO stage faults found on the previous database
-----------------------------------------------

The ECO stage's new steps were run in an OpenROAD session on the routed database and
parasitics of the make signoff of 2f49d94 while the release run routed. Two faults showed:

- Removing a stranded diode after ``global_route -start_incremental`` stopped the next
  ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. The diodes are now
  removed before the parasitics are read (commit 1373bba), and the repairs ran. On that
  database the session's own figures were shift hold from -2.058 to +0.051 ns and functional
  setup +0.202 ns after the shift repair, with no slew or capacitance pin over but the pads'.
- ``repair_antennas`` after the ECO's detailed route crashed (signal 11 in
  ``RepairAntennas::setDiodeLoc``, from ``dbInst::getBBox``) on the 22 nets that broke the
  antenna rule. It crashed with one removal before the incremental route too. The make
  signoff of 2f49d94 never reached this call, since its ECO route left no antenna violation.
  A session without any removal routed with 2 antenna nets, and the repair mended them with 5
  diodes, so the removal made both the violations and the destroyed instance that the repair
  still held. Commit 321e297 moves each stranded diode beside the nearest other pin of its net
  instead, once before and once after the repairs, so that the net is routed again short and
  keeps its diode. A short session moved 4 diodes on that database and legalized them clean;
  a whole ECO session with the move on that database moved 19 diodes, ran its repairs and
  routed; the antenna repair inserted 40 diodes without a crash, the route after it reached 0
  violations, and the second round inserted 19 diodes for the 2 nets left. That session was
  stopped there to free the cores, so its last route, fill and database were not seen.

Partial sign-off of the new layout
----------------------------------

.. image:: release_1_0_attempt_units.png

The final database of 321e297 by unit, drawn by ``make unit-picture`` with that database
named, in the colours of the placement picture.

``signoff run --only slack,electrical,clocks`` on that run's final database (commit 321e297,
its own ``--out``) ended SIGNOFF PARTIAL with the three groups open::

    setup/func/slow   -1.5893 ns, set_seq[8] to bitmap[737]/D; 10 of 13866 endpoints
    hold/shift/slow   -0.83368 ns, rx0_data[0] to bank 1's capture[42]/SCD; 7 of 20780 endpoints
    hold/shift/typ    -0.24574 ns, 2 endpoints
    slew/func/typ (clocks)  150.69 ps against 150 at 4 egress register clock pins
    electrical at slow      15 slew pins (worst 3.228 ns at a bank port's buffer_data/D
                            against 2.507) and 7 capacitance pins (worst hold22478/X, 487 fF
                            against 300)

Against the make signoff of 2f49d94: the clocks group passes every item but the clock slew at
typical, so the shift port skew (1.352 ns there) now passes. Functional hold passes at every
corner and shift hold at fast, and shift hold at slow improved from -1.627 to -0.834 ns. Its
worst endpoints are scan inputs of chain heads far from their carrier pads. Setup is worse, on
the release controller's bitmap set paths (``set_seq`` to ``bitmap``). After global route such a
path had a decode gate (``sg13g2_o21ai_1``) driving 0.45 pF; the sign-off path itself was not
read in detail. The worst capacitance pins are outputs of the ECO's own hold buffers, whose nets
its session judged on placement estimates.

What was not run
----------------

Neither ``make signoff``'s own sign-off run nor ``signoff run --release`` ran on this layout,
and neither did the project's own checks, the hand-off views or their read-back. The GDS was
not finished. The README's table therefore still comes from the make signoff of 2f49d94.
