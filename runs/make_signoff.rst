make signoff from a clean checkout
==================================

``make signoff`` was run for the first time from a fresh clone of the repository, with
``build/`` linked to an empty folder and ``NUM_CORES=8``. Before this, the four whole sign-off
runs had been made on databases that were built stage by stage in work folders of their own.

Attempts
--------

================  ==========  ============  ===================================================
attempt           commit      time          outcome
================  ==========  ============  ===================================================
1                 9ea4b77     57 minutes    stopped at the ``final`` stage after routing
2                 02ff164     50 minutes    stopped at global route, stopped by hand
3 (resumes 1)     7b62467     114 minutes   ran to the end: SIGNOFF FAIL (record), open items
================  ==========  ============  ===================================================

The first attempt built synthesis to detailed route (synthesis 47 s, floorplan 40 s, global
placement 117 s, placement 165 s, clock tree 160 s, global route 408 s with no overflow,
detailed route 2,456 s), and then stopped::

    /bin/bash: -c: line 4: unexpected EOF while looking for matching `''
    make[1]: *** [flow/flow.mk:88: final] Error 2

The ``final`` stage's command lacked its closing quote. It had only been run by hand before,
through ORFS calls in a scratch folder, so neither CI nor the earlier runs had met it. Commit
0243084 closes it.

The second attempt, from a new clone with the tie grouping of commit 3fda24e, left 33 overflow
edges after 30 extra global-route iterations. A scratch run of the same flow had shown the
same overflow, mostly in the egress strip around x = 3300 um, and had then stopped with
EST-0005, so the attempt was stopped by hand and the tie grouping reverted (commit 7b62467).
Without it the flow routes with no overflow, as the first attempt showed.

The third attempt resumed the first clone after ``git pull`` to commit 7b62467. Its stages are
stamped by the content of their inputs. Since those were unchanged up to routing, synthesis to
detailed route were kept from the first attempt. The ``final`` stage (extraction, ECO, 2,824 s),
the ``gds`` stage (seal ring, kit's metal fill, own Activ and GatPoly fill, 529 s), the whole
``signoff run`` (about 56 minutes at ``-j 8``, of which DRC took 3,333 s) and the project's own
checks then ran. Total machine time across the first and third attempts was about 2 hours 51
minutes.

Verdict
-------

::

    SIGNOFF FAIL crowbar_rsq (not signed off): 25 passed; failed: record; open: drc, slack,
      clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    fail setup_slack_ns: -2.382, recorded as -1.9286 (within 0.2)

``record`` failed because ``runs/signoff.csv`` held the fourth run's setup figure. A whole
``signoff run --record`` on the same database then rewrote it (run record section Recorded
figures below). Every other miss stands in ``signoff/pending``.

====================================  =========================  =========================
item                                   fourth run (scratch)       make signoff
====================================  =========================  =========================
setup, func, slow                      -1.93 ns, 218 endpoints    -2.38 ns, 258 endpoints
hold, func, slow / fast                -0.18 / -0.08 ns           -0.27 / -0.08 ns
hold, shift, slow                      -1.24 ns                   -1.42 ns
port skew, clk, slow                   0.503 ns                   0.594 ns
clock slew at typical                  627 ps, 39 pins            585 ps, 41 pins
slew / capacitance pins over, slow     90 / 59                    91 / 69
DRC rules failing                      9                          6 (windows over the corner)
GatPoly density                        14.81%                     15.56%
TopVia2 at u_pad_vss_5                 24 markers                 none
LVS, antennas, IR, grid, crossings     pass                       pass
gate simulation, equivalence, bench    pass                       pass
cell area                              829,100 um2                829,620 um2
power on the workload                  79.7 mW                    79.7 mW
====================================  =========================  =========================

The DRC rules left are AFil.g2 and M1Fil.h to M5Fil.h, in the 800 um windows at (800, 1600),
(1200, 1600) and, for Metal2, (800, 1200). These windows lie over the kept corner, which the
specification keeps free of Metal1 to Metal5. The strap cuts of commit 690666f removed TV2.a
and TV2.b, and the 1.6 um GatPoly bars of commit 897d9ed raised GatPoly to 15.56%.

The project's own checks all passed on this database: floorplan rules (58.7% of the free L on
the final database), scan chains and the 25 MHz shift simulation (16 chains, 6,140 flops), the
clock report (``eg_clk`` delay line 1.559 ns at slow and 0.655 ns at fast), the kept corner on
the database and the GDS, DC current density (worst Metal1 at 44.4%, the eleven fed supply pads
at 0.9% to 2.8% of their limits) and the four-state reset simulation.

Recorded figures
----------------

``signoff run --record`` was run on the same database, from the same clone, with its own
``--out`` folder and 12 jobs (55 minutes), and its ``runs/signoff.csv`` was copied into the
repository::

    SIGNOFF OPEN crowbar_rsq (not signed off): 25 passed; open: drc, slack, clocks,
      electrical; not applicable: frozen, rebuilt, levels, faults, record

Its open items and figures are those of the ``make signoff`` run above.

Second ECO round
----------------

``make eco-round2`` on this database, with this run's sign-off parasitics, gave setup
-1.19 ns on 83 endpoints (TNS -19.5 ns, from -127.6), hold passing in func at slow and
-0.047 ns at fast on one endpoint, 30 slew and 32 capacitance pins over at slow, and antennas
passing (``signoff run --only slack,clocks,electrical,antenna``). Port skew (0.598 ns), clock
slew and the shift-mode hold at the data pads were unchanged. See run record *Second ECO round
on sign-off's parasitics*.

Not done in this run: the hand-off views (``make handoff``) of this database, and a whole sign-off
run on the second round's layout.

.. figure:: route_make_signoff.png

   Layout from ``make signoff``: standard cells (blue), SRAMs (red), pads (grey) and the kept
   corner (green).
