Fill over the kept corner
=========================

Cause
-----

In the ``make signoff`` run (run record *make signoff from a clean checkout*) sign-off's DRC
failed only the kit's 800 um window rules over the kept corner: AFil.g2 and M1Fil.h to M5Fil.h.
The ``gds`` stage kept every fill out of the corner. It drew nofill markers on Metal1 to Metal5
over the corner's box before the kit's metal filler ran, and the own Activ and GatPoly fill cut
the same box out of its area. The corner is empty of all these layers, so the two windows that
take in most of it stayed well below the 25% minimum::

    AFil.g2  window (400,1200)-(1200,2000)  ratio_percent 13.406  limit_percent 25.000 (min)
    M2Fil.h  window (400,1200)-(1200,2000)  ratio_percent  9.243  limit_percent 25.000 (min)

The requirements keep the corner free of cells, SRAMs and Metal1 to Metal5 routing. Dummy fill
is none of these, and the density rules have no waiver, so the corner is now filled like the
rest of the die.

Fix
---

- The ``gds`` stage no longer marks the corner (``flow/scripts/nofill.py`` is removed), and
  ``flow/scripts/activ_fill.py`` no longer takes the corner's box. The seal ring, the kit's
  metal fill with ``no_activ`` and the own Activ and GatPoly fill are otherwise unchanged.
- ``scripts/check_kept_corner_gds.py`` tells fill from routing by the kit's fill purpose
  (``filler``, datatype 22). Fill is counted on an ``INFO`` line with its coverage of the
  corner, and every other shape of Metal1 to Metal5, their vias, Activ and GatPoly still fails.
  ``scripts/check_kept_corner.tcl`` counts the database's fill on an ``INFO`` line instead of
  failing on it.
- The selftests now also require that fill alone in the corner passes and is counted. The
  database selftest's signal wire goes on a new net, because on the routed database every net
  already had a wire, no wire was added and ``kept_corner_signal_wires`` did not fail.

Run
---

We copied the ``make signoff`` run's ``6_final.odb``, ``6_final.def``, ``1_2_yosys.v`` and
``reports/kept_corner.txt`` into ``build/crowbar_rsq``. The stage's ``do-gds`` step was not
run again. Its output from that run, ``6_1_merged.gds``, was taken as the streamed layout, and
the stage's later steps were run on it by hand with the commands of ``flow/flow.mk``: seal ring
(5 s), the kit's metal fill (8 min 48 s) and the own Activ and GatPoly fill (43 s)::

    activ_fill.py: 83779 Activ:filler and 83779 GatPoly:filler shapes in crowbar_rsq, Activ 39.62%, GatPoly 17.33% of the die, 43 s

The project's checks on this layout and its database::

    PASS kept_corner_gds_metal: 0 shapes of Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4, TopVia1 in the corner
    INFO kept_corner_gds_metal_fill: 78721 fill shapes in the corner (Metal1.filler 19107 at 49.0%, Metal2.filler 19572 at 48.7%, Metal3.filler 13414 at 43.9%, Metal4.filler 13224 at 44.3%, Metal5.filler 13404 at 43.9%)
    PASS kept_corner_gds_devices: 0 shapes of Activ, GatPoly in the corner
    INFO kept_corner_gds_devices_fill: 37991 fill shapes in the corner (Activ.filler 19042 at 46.0%, GatPoly.filler 18949 at 31.8%)
    INFO kept_corner_fill: 0 of 0 metal fill shapes in the corner
    PASS kept corner selftest: fill alone is counted and passes, every rule fails on the bad database
    PASS kept corner layout selftest: fill in the corner is counted and passes, both rules fail on routing there

Every database rule (rows, instances, signal and supply wires, pins, obstructions) passes as
before.

Sign-off's DRC alone was then run on the refilled layout from 22:40 (``signoff run
signoff/crowbar_rsq.toml --only drc -D results=build/crowbar_rsq/results -D
odb=build/crowbar_rsq/results/6_final.odb --out build/signoff/drc -j 3``). It took 2,548 s.
The GDS still matches the database, and the main deck, the density deck and the extra rules
report no marker::

    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 863 KLayout rules, density; markers in .../signoff/drc/drc
    FAIL  drc          3 of 4 items passed, 2548 s
            fail pending/*: nothing fails under the pending row crowbar_rsq:drc: remove the row

The one failing item is sign-off's own demand to drop the pending row, so that row has been
removed from ``signoff/pending``. The density deck's table for the die reads Activ 39.62%,
GatPoly 17.33% and Metal1 to Metal5 39.82% to 48.85%, all within their limits (Metal maximum
60%).

Results
-------

Window figures before are sign-off's markers of the ``make signoff`` run. Window figures after
were measured on the refilled layout with the deck's layer joins (drawing, fill and mask, less
slits), by a short KLayout script that reproduces the markers' ratios on the old layout to
0.01%. The script is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make signoff`` layout
     - refilled layout
   * - fill over the corner, Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 0%
     - 49.0% / 48.7% / 43.9% / 44.3% / 43.9%
   * - fill over the corner, Activ / GatPoly
     - 0%
     - 46.0% / 31.8%
   * - window (400,1200)-(1200,2000), Activ / Metal1 / Metal2
     - 13.41% / 12.87% / 9.24%
     - 42.88% / 44.10% / 40.53%
   * - window (400,1200)-(1200,2000), Metal3 / Metal4 / Metal5
     - 11.29% / 10.15% / 12.53%
     - 39.26% / 38.54% / 40.51%
   * - window (800,1200)-(1600,2000), Activ / Metal1 to Metal5 (lowest)
     - 20.79% / 17.49% (Metal2)
     - 39.34% / 37.09% (Metal2)
   * - window (400,800)-(1200,1600), Metal2
     - 20.64%
     - 28.96%
   * - die, Activ / GatPoly
     - 37.05% / 15.56%
     - 39.62% / 17.33%
   * - die, Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 41.79% / 37.11% / 45.39% / 46.38% / 45.56%
     - 44.51% / 39.82% / 47.84% / 48.85% / 48.02%
   * - DRC rules failing
     - AFil.g2 (2 windows), M1Fil.h, M3Fil.h to M5Fil.h (2 windows each), M2Fil.h (3)
     - none

Not done
--------

- The stage was not run through ``make gds`` as a whole, and ``do-gds`` was not run again.
- LVS, antenna and the other sign-off checks were not run on the refilled layout. The fill is
  on the kit's fill purpose, which LVS passed with before.
- The ``make signoff`` run's own GDS still carries the nofill markers, so
  ``kept_corner_gds_metal`` now fails on it (five nofill shapes). A new ``make signoff`` makes
  a layout without them.
