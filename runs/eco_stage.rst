ECO stage on sign-off's parasitics
==================================

The ``final`` stage used to extract the routed database with the flow's own rules and then
route every signal net again after its repair. A trial second round on sign-off's parasitics,
which routed only the nets it touched, halved the setup miss on top of it (run record *Second
ECO round on sign-off's parasitics*). The two scripts are now one, ``flow/scripts/eco.tcl``, and
the stage runs it once, on parasitics that sign-off itself extracts from ``5_route.odb``.

The stage
---------

``make final`` now runs, in one stamped stage:

- ``signoff run signoff/crowbar_rsq.toml --only parasitics`` on ``5_route.odb``, into
  ``build/crowbar_rsq/route_parasitics`` (92 s at ``-j 4``). Sign-off extracts a copy of the
  database in a session of its own, with the kit's OpenRCX rules and its own via resistances,
  and writes one SPEF per corner (capacitance scaled by 1.12 at slow and 0.88 at fast). The
  stage stops if a loaded net has no parasitics;
- the stock fill step with ``eco.tcl`` as its hook: ``read_spef -corner`` for slow and fast,
  with placement estimates behind them for nets that the repair changes;
- ``repair_design`` with ``test_mode`` free, ``repair_clock_nets``, functional setup repair
  (0.2 ns margin) and hold repair (0.1 ns), shift-mode hold and removal repair (0.05 ns) with
  the tester's delays, and a last functional setup pass, all without ``sg13g2_buf_1``;
- legalization with every unchanged cell locked, new wires only for nets with a new, resized
  or moved cell or other pins, then the incremental global route, detailed route and up to
  three rounds of antenna repair;
- fill cells, ``global_connect`` and the stock final report.

The stage's inputs are the route stamp, ``config.mk``, ``route.mk``, ``eco.tcl``,
``grt_pre.tcl``, the sign-off configuration with its two included files and ``design.json``.
The flow's extraction script and the ``eco-round2`` target are gone.

The first try stopped in the first setup pass::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

That pass was the only one that could remove buffers, and with an incremental global route
open on the routed database's guides it stopped at once. No setup pass removes buffers now,
as in the trial round.

Run
---

The routed database of the clean ``make signoff`` run (``5_route.odb``, ``5_route.sdc``,
``1_2_yosys.v``, ``1_2_yosys.sdc``, ``1_synth.sdc`` and the stage stamps) was copied into this
branch's build folder, and ``make -o route final NUM_CORES=4`` ran the stage alone in 2,735 s:
sign-off's extraction 92 s, the ECO 2,505 s, the final report 134 s (peak 5.5 GB). From the
ECO's log::

    ECO routed database                      worst slack max -3.595   min -0.293
    ECO functional mode repaired             worst slack max -1.037   min  0.100
    ECO shift mode                           worst slack min -2.164
    ECO shift mode repaired                  worst slack min -1.569   (RSZ-0064)
    ECO functional mode after the shift repair   max -0.034   min -0.407
    ECO: 1293 cells new, resized or moved
    ECO: 3206 nets routed again
    detailed route 0 violations; antenna nets 87, 11, 3, 0 (268, 38 and 5 diodes)

The final database holds 1,058 more cells than the routed one, fill aside: 535 delay cells,
212 buffers (94 ``sg13g2_buf_1`` were sized up), 311 antenna diodes, and 282 cells resized.

Sign-off's view
---------------

``signoff run signoff/crowbar_rsq.toml --only slack,clocks,electrical,antenna`` judged the
routed input and the result, each with ``-j 4``. The first two columns come from earlier runs
on the same routed database (run records *make signoff from a clean checkout* and *Second ECO
round on sign-off's parasitics*).

=================================  =================  =================  =================  =================
item                               routed input       old final stage    old stage and      this stage
                                                                         trial round
=================================  =================  =================  =================  =================
setup, func, slow                  -3.49 ns, 684      -2.38 ns, 258      -1.19 ns, 83       -1.43 ns, 216
setup TNS, func, slow              -398.1 ns          -127.6 ns          -19.5 ns           -85.6 ns
hold, func, slow / typ / fast      -0.24 / -0.19 /    -0.27 / -0.15 /    met / - /          +0.083 / +0.123 /
                                   -0.16 ns           -0.08 ns           -0.047 ns          +0.095 ns
hold, shift, slow / fast           -2.14 / -0.51 ns   -1.42 / -0.17 ns   -1.42 ns / -       -1.55 / -0.31 ns
shift endpoints missing hold, slow 188                40                 -                  74
removal, shift, slow               -1.25 ns           met                -                  met
port skew, clk, slow               0.493 ns           0.594 ns           0.598 ns           0.484 ns
clock slew at typical              493 ps, 44 pins    585 ps, 41 pins    -                  482 ps, 40 pins
slew / capacitance pins, slow      294 / 91           91 / 69            30 / 32            37 / 30
antennas                           5 nets             pass               pass               pass
=================================  =================  =================  =================  =================

A dash marks a figure that the earlier record does not give. Functional hold is met at every
corner for the first time, and the shift mode's removal and the port skew of ``clk`` pass.
Setup is 0.95 ns better than with the old stage but 0.24 ns short of the two rounds together,
and its total is over four times theirs. The worst path is still the release loop, from
``pointer[3]_reg`` through its fanout tree to ``present_reg``, where a ``sg13g2_buf_2`` drives
539 fF at 1.67 ns of slew. The shift-mode hold misses lie at the carrier data pads again
(``rx2_data[3]`` to ``return_entry_reg/SCD``), and there are 74 of them against 40 with the old
stage. Why the functional setup repair leaves more of them was not read in the reports.

The ECO's own timing read -0.407 ns of functional hold after the shift repair, on the flow's
constraints, while sign-off reads +0.083 ns at slow on the routed result. That path was not
looked at.

Not checked
-----------

No whole sign-off run has judged this layout: DRC, LVS, IR drop, routing, gate simulation,
equivalence and the project's own checks were not run, and neither was the ``gds`` stage. The
stage ran on a copied routed database with ``route`` held back by ``make -o``, so ``make
signoff`` from a clean checkout has not run it yet. A second round was not run on purpose.
