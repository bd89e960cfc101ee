make signoff of d2da2eb from an empty build folder
==================================================

The make signoff of b1b12ad passed, but its stages had been built in turn in one clone at 7, 8
and 4 threads (run record *make signoff of the ECO's short-net balance*). We ran ``make
signoff`` of d2da2eb in a fresh clone with ``build/`` linked to an empty folder, at the default
``NUM_CORES=8``. d2da2eb differs from b1b12ad in records and documents only. A second fresh
clone ran the same target at ``NUM_CORES=4`` beside it, to see whether the thread count changes
the result.

.. list-table::
   :header-rows: 1

   * - stage
     - time at 8 threads
     - result
   * - synthesis and floorplan
     - about 1 minute
     - 31,994 logic cells
   * - placement
     - 113 s global, 66 s detailed
     - the same database as the b1b12ad run's
   * - tree step
     - 172 s
     - the same database as the b1b12ad run's
   * - global routing
     - 226 s
     - no overflow
   * - detailed routing
     - 1,355 s
     - 0 violations, the same database as the b1b12ad run's
   * - final stage (extraction and ECO)
     - 1,276 s
     - balance on the extraction 3.398 to 3.710 ns, then 3.525 to 3.766 ns after eight passes and 985 buffers; setup +0.247 ns and hold +0.093 ns at the end in the ECO's view
   * - GDS
     - about 11 minutes
     - seal ring, kit's metal fill, own Activ, GatPoly and Metal2 gap fill
   * - ``signoff run``
     - 2,754 s for DRC, the longest check
     - SIGNOFF PASS
   * - own checks
     - about 10 minutes
     - all passed

The whole target took 2 h 6 min, from 19:22 to 21:28.

Same result at every thread count
---------------------------------

We compared the databases by the SHA-1 sums that the flow logs for each stage. Global
placement, detailed placement, the tree step, detailed routing, the filler cells and the final
stage came out the same in all three builds: this run, the 4-thread run beside it and the b1b12ad
run. Only the global route database of this run had another sum than the other two, and the
detailed routing that followed it was still the same. The final database
(``59d1c7ea805d49bfe2e1``) is byte for byte the one signed off in the b1b12ad run. The GDS
has the same size and the same 11,754,337 records, and only the date fields of its library header
and 317 cell headers differ.

The 4-thread run also ended SIGNOFF PASS with 29 checks and every own check passed, in 2 h 48
min (DRC 3,664 s). Its sign-off items and clock reports are the same as this run's.

The earlier records say that the router's result depends on its thread count. For this design
and these scripts, at 4 and 8 threads, it does not.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        42 of 42 items passed, 97 s
    PASS  clocks       25 of 25 items passed, 139 s
    PASS  lvs          24 of 24 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 2754 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every item of the sign-off report has the same status and text as in the b1b12ad run, but for
the folder names in five of them, and every figure is the same but for the RTL simulation's
time. The ``--record`` wrote runs/signoff.csv with the same content
as before, so the committed file stands.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup WNS at slow, functional mode
     - +0.535 ns (the crossbar's ``bus_bank[3]`` to channel 0's bus clock gates)
   * - hold WNS, functional mode, slow / typical / fast
     - +0.220 / +0.157 / +0.108 ns
   * - hold WNS, shift mode, slow / typical / fast
     - +0.215 / +0.141 / +0.076 ns
   * - slew and capacitance pins over
     - none
   * - DRC, LVS
     - clean, 24 of 24 LVS items
   * - clk skew at slow (clock report)
     - 0.286 ns (3.542 to 3.828 ns)
   * - clock-path pins over 0.2 ns, any corner and mode
     - none; worst 0.190 ns at slow
   * - IR drop, VDD / VSS
     - 0.25% / 0.40% (4.78 mV)
   * - power on the workload
     - 87.0 mW
   * - standard cell area
     - 828,448 um2

The six clock reports are the same files as in the b1b12ad run. The floorplan, scan, scan
shift, kept corner (database and GDS), current density and reset checks passed.
``make worst-paths``, ``make handoff`` and ``make handoff-check`` ran on this database after the
sign-off.

``make unit-picture`` on this run's final database drew a picture byte for byte the one in the
run record *make signoff of the ECO's short-net balance*, so it is not committed again. OpenSTA
on the database and sign-off's parasitics read the carrier inputs at setup +0.615 ns at slow
and hold +1.472 ns at fast, and the egress outputs at setup +1.408 ns at slow and +1.001 ns at
fast, hold +1.390 ns at slow and +2.609 ns at fast, as before.

What this run does not show
---------------------------

Utilization at placement stays at 46.2% of the free L, against 52%. The ECO's view read hold at
+0.093 ns where sign-off read +0.076 ns at fast in the shift mode.
