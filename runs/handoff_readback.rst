Hand-off views read back
========================

Cause
-----

The SPEF views were extracted with the platform's OpenRCX rules, which hold one nominal model,
so the three corners carried the same RC. Sign-off extracts its own parasitics with the kit's
rules, scaled to maximum RC at slow and minimum RC at fast. The netlist, SPEF and SDC that a
user receives could therefore not time the layout as sign-off timed it, and no view had been
read by a tool other than the one that wrote it.

Fix
---

- Each SPEF view is now a copy of sign-off's ``parasitics/CORNER.spef``, and the manifest names
  that file as its source. The placement estimate stays for early views, and the OpenRCX
  extraction is gone.
- ``make handoff-check`` times the netlist, SPEF and SDC views in OpenSTA for each mode and
  corner and compares the worst setup and hold slack with sign-off's, loads the LEF and the
  three timing models together in OpenROAD and compares their pins, and reads the GDS in
  KLayout for its top cell and the seal ring. ``make handoff-check-selftest`` feeds each check a
  bad copy (*CROWBAR-RSQ hand-off*, section Read-back).

Trial on the routed database
----------------------------

The ``make signoff`` run of 333b76a reached ``5_route.odb`` at 01:48, before its ECO. We copied
the database into this branch's build folder and ran sign-off's slack check alone on it
(``signoff run signoff/crowbar_rsq.toml --only slack -D odb=... --out build/probe/route_so
-j 4``, 94 s with its own extraction). ``make handoff handoff-check`` then ran with that folder
as ``HANDOFF_SIGNOFF`` and, since this database has no layout, with a stand-in GDS that holds
only the kit's seal ring on the die's size. Views and checks took 2 min 5 s at 4 threads. All
twelve slack figures agreed to 0.0 ps, and the selftest passed.

Run on the make signoff layout
------------------------------

The same ``make signoff`` run wrote ``6_final.odb`` at 02:18 and the sealed and filled
``6_final.gds`` at 02:29, and its sign-off run had written its SPEF files and timing reports by
02:31. At 02:36 we ran, from this branch, with ``$RUN`` standing for the folder of that run's
clone::

    make handoff handoff-check HANDOFF_ODB=$RUN/build/crowbar_rsq/results/6_final.odb \
      HANDOFF_GDS=$RUN/build/crowbar_rsq/results/6_final.gds \
      HANDOFF_SIGNOFF=$RUN/build/signoff/crowbar_rsq HANDOFF_DIR=build/handoff_rel \
      HANDOFF_WORK=build/handoff_rel_work HANDOFF_THREADS=4 HANDOFF_SIGNOFF_FIGURES=timing

It ended in 1 min 48 s with every check passed. The figures came from sign-off's timing reports,
because its ``report.json`` is written only when the whole run ends. A slack check of our own on
a copy of the same database (SHA-256 ``34cd2bb8...``, ``--out build/probe/final_so``, 85 s) gave
the same figures.

The whole sign-off run wrote its ``report.json`` at 03:22 (verdict FAIL on its crossings and
record checks, with slack, clocks and electrical open). The same command without
``HANDOFF_SIGNOFF_FIGURES`` found every view up to date and compared against that file in
1 min 15 s, and every check passed again, the database and constraint checks included::

    PASS handoff_signoff_database: sign-off judged build/crowbar_rsq/results/6_final.odb, the views come from $RUN/build/crowbar_rsq/results/6_final.odb
    PASS handoff_signoff_sdc_func: flow/constraints/crowbar_rsq_func.sdc equals the file that sign-off read (flow/constraints/crowbar_rsq_func.sdc)
    PASS handoff_spef_slow: crowbar_rsq_slow.spef equals $RUN/build/signoff/crowbar_rsq/parasitics/slow_1p08V_125C.spef
    PASS handoff_pins_crowbar_rsq_fast.lib: 56 pins against the LEF's 56
    PASS handoff_gds_top: top cells crowbar_rsq, expected crowbar_rsq alone
    PASS handoff_gds_seal_boundary: EdgeSeal.boundary (0,0;3482,2422), die (0,0;3482,2422)
    PASS handoff_gds_seal_TopMetal2: 1 closed TopMetal2.drawing ring within 60 um of the die edge

.. list-table:: Worst slack in ns, OpenSTA on the views against the ``report.json`` of the whole sign-off run
   :header-rows: 1

   * - mode
     - corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - func
     - slow
     - -0.1828
     - -0.182755
     - 0.1992
     - 0.199189
   * - func
     - typ
     - 1.0373
     - 1.037300
     - 0.1557
     - 0.155699
   * - func
     - fast
     - 0.9323
     - 0.932296
     - 0.1077
     - 0.107719
   * - shift
     - slow
     - 17.1845
     - 17.184442
     - -1.6271
     - -1.627101
   * - shift
     - typ
     - 22.5447
     - 22.544690
     - -0.7648
     - -0.764804
   * - shift
     - fast
     - 25.5791
     - 25.579071
     - -0.2656
     - -0.265556

Every difference is below 0.1 ps, the last digit that the read-back prints. ``make
handoff-check-selftest`` on these views and that ``report.json`` took 10 s, and each bad copy
failed with its key, for example::

    FAIL handoff_pins_crowbar_rsq_slow.lib: 56 pins against the LEF's 56, irq input against the LEF's output
    FAIL handoff_gds_top: top cells crowbar_rsq_stray crowbar_rsq, expected crowbar_rsq alone
    FAIL handoff_setup_func_slow: -0.1828 ns against sign-off's -0.1628 ns, -20.0 ps

Not checked
-----------

- Each OpenSTA session reports 114 cell outputs and 32 ports without full parasitics, and
  warning 1652 for SPEF nodes that the netlist lacks. Sign-off's own session prints the same
  warning on the same file, and the slack agrees, so the count is not judged.
- The timing models are compared by their pins only. They are written with the kit's
  standard-cell Liberty, while sign-off and the read-back use the platform's copy.
- The supply netlist ``crowbar_rsq_pg.v`` is not read back.
- The seal ring is recognised by its layers. Its drawing is left to sign-off's DRC.
