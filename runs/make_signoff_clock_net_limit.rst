make signoff of 38c6ec4 from an empty build folder
==================================================

38c6ec4 changes the ECO stage so that a driver over a limit on a clock net gets no
``sg13g2_buf_4``, since that buffer would clock the net's sinks late against the balanced
tree. In the d2da2eb run all five such buffers had gone on signal nets (``bus_data[58]``,
``[60]``, ``[63]``, ``[117]`` and ``_10341_``), so the change should leave the layout as it was.
The same commit mends three comments in the tree step, the ECO stage and the GDS fill. Each of
these files is an input of its stage, so the tree step and every stage after it give this
commit's results only once they have run on it.

We ran ``make signoff`` of 38c6ec4 in a fresh clone with ``build/`` linked to an empty folder,
at the default ``NUM_CORES=8``, from 21:38 to 23:50.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement, tree step
     - 74 s detailed placement, 171 s tree step
     - the same databases as in the d2da2eb run
   * - detailed routing
     - 1,289 s
     - 0 violations, the same database as in the d2da2eb run
   * - final stage (extraction and ECO)
     - 1,375 s
     - the same final database (``59d1c7ea805d49bfe2e1``)
   * - GDS
     - about 13 minutes
     - the same 11,754,337 records but for the date fields of the library header and 317 cell headers
   * - ``signoff run``
     - 3,257 s for DRC
     - SIGNOFF PASS

The global route database again had a sum of its own, and detailed routing after it again came
out the same.

::

    PASS  electrical   19 of 19 items passed, 90 s
    PASS  slack        42 of 42 items passed, 93 s
    PASS  clocks       25 of 25 items passed, 186 s
    PASS  lvs          24 of 24 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 3257 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off item, figure and clock report is the same as in the d2da2eb run (but for folder
names and the RTL simulation's time). The ``--record`` left runs/signoff.csv unchanged, and
``make worst-paths`` wrote the committed worst-path files again, byte for byte. The layout
picture was not drawn again, since the final database is the same. The floorplan, scan, scan
shift, kept corner (database and GDS), current density and reset checks passed, and ``make
handoff-check`` read the hand-off views back with no failure. OpenSTA on this run's database
and sign-off's parasitics read the carrier and egress port slacks of the d2da2eb run again
(egress setup +1.408 ns at slow and +1.001 ns at fast, hold +1.390 ns at slow).

What this run does not show
---------------------------

No clock net went over a limit in this layout, so the new rule was not exercised. Utilization
at placement stays at 46.2% of the free L, against 52%.
