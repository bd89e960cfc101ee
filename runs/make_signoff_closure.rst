make signoff of the closure changes
===================================

This run took the closure changes through ``make signoff``: the release loop with its presence
window and late clear, the claim check's read moved to the pick cycle, the outline of attempt 2
(run record *Outline attempts and the release controller's home*), the SRAM port cells and ties
at each pin edge, the clk tree built by script, the fitted layer RC, the VSS strap of
``u_pad_vss_0``, the ECO stage on sign-off's parasitics and the filled kept corner. It ran in a
fresh clone with ``build/`` linked to an empty folder and ``NUM_CORES=8``.

Attempts
--------

================  ==========  ===================================================================
attempt           commit      outcome
================  ==========  ===================================================================
1                 7d38e10     stopped in global placement (RSZ-3006)
2                 31cfae5     started clean; stopped by hand in global-route repair
3                 333b76a     started clean; built to detailed route; stopped in the final stage
4 (resumes 3)     2f49d94     final stage, GDS, the whole ``signoff run`` and the own checks
================  ==========  ===================================================================

The first attempt stopped as the placer's timing-driven repair buffered a net with a
``sg13g2_dlygate4sd2_1`` among its loads::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_47332_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _10800_

ABC had mapped two plain buffers of the logic to that delay cell, and the floorplan step held
every delay cell, not only the ``eg_clk`` delay line's. Commit 31cfae5 holds the delay line's
own cells alone.

In the second attempt global-route repair read -5.9 ns on 2,087 endpoints, the scan enables of
the lane FIFOs. The flow's constraints had just given ``scan_en`` the shift mode's 10 ns input
delay with a four-period multicycle, but the 8 ns max delays of the carrier crossings outrank a
multicycle, so the paths to the carrier clocks' registers kept 8 ns. The repair spent its
iterations there and had left the crossbar's clock gate enables at -4.1 ns after the tree.
Commit 333b76a removes the scan enable's paths to the carrier and SPI clocks from the flow's
constraints (in the shift mode those registers run on clk, where the multicycle times them).

The third attempt routed (2,230 s, no violation left), and the final stage stopped when
sign-off's parasitics check of the routed database failed::

    fail slow_1p08V_125C: 971 of 43289 loaded nets have no or partial parasitics (unrouted or open?): clktree_leaf_45, ...
    [WARNING STA-1652] ... slow_1p08V_125C.spef line 158625, pin clktree_leaf_187:79 not found.

The clk tree's nets carry their drivers' names, and the SPEF reader took a node of a net for a
pin of the like-named buffer. Commit 2f49d94 renames such nets in the final stage before
extraction (981 nets; the layout is unchanged), and the fourth attempt resumed the third's
clone there. Its stages up to detailed route were kept, since their inputs were unchanged.

Timing through the flow
-----------------------

Figures marked *own* come from an OpenROAD session at ``slow_1p08V_125C`` alone with
propagated clocks, the fitted layer RC and the flow's constraints.

===================================================  ============================================
stage                                                 setup at slow
===================================================  ============================================
after the tree, own, placement parasitics             -0.066 ns on one endpoint (``stage_lane`` to ``slot_present``), +0.43 ns next
after global-route repair, own                         +0.29 ns (``entry_valid`` to P)
ECO stage, on sign-off's SPEF of the routed database   +0.114 ns before, +0.211 ns after (its own session)
sign-off, final database                               -0.183 ns on 2 of 13,877 endpoints
===================================================  ============================================

Global route ended with no overflow (5.42 m of wire). Hold buffers: 1,305 after the tree, 180
at global route and 142 in the ECO stage's functional repair, 1,839 in the final database,
where earlier runs put 1,922 to 2,147 in after the tree alone (run table rows
``channel_a_keepout`` and ``cts_delay_kept``).

Verdict
-------

::

    SIGNOFF FAIL crowbar_rsq (not signed off): 25 passed; failed: crossings, record; open: slack,
      clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``crossings`` failed on 16 unlisted crossings from the carrier data pins into their capture
flops. The functional mode's bound on the scan-in paths to the first scan flops' SCD pins ignores
clock latency, so the check took these pins as asynchronous. Commit 5f095a6 lists them (scheme
``other``, with the reason), and ``signoff run --only crossings`` on the same database then
passed 13 of 13 items. ``record`` failed because runs/signoff.csv held the figures of the make
signoff of 7b62467 (setup -2.382 ns recorded, -0.183 ns measured).

=====================================  ============================  ==============================
item                                    make signoff of 7b62467       this run
=====================================  ============================  ==============================
setup, func, slow                       -2.38 ns, 258 endpoints       -0.183 ns, 2 endpoints
hold, func, slow / fast                 -0.27 / -0.08 ns              met / met
hold, shift, slow / fast                -1.42 / -0.17 ns              -1.627 / -0.266 ns
clk port skew, func                     0.594 ns (fails)              passes
port skew, shift, slow                  passes                        1.352 ns (limit 1.2)
clock-pin slew at typical               585 ps on 41 pins (fails)     passes
slew / capacitance pins over, slow      91 / 69                       2 / 8
DRC                                     6 window rules over corner    clean
LVS, antennas, IR, grid                 pass                          pass (IR 0.36%)
die area                                8,573,880 um2                 8,433,404 um2 (goal met)
cell area, final                        829,620 um2                   805,496 um2
power on the workload                   79.7 mW                       80.9 mW
=====================================  ============================  ==============================

The own checks ran after the sign-off run: floorplan rules (54.4% of the free L on the final
database), scan chains (16 of 393 to 394 flops), the 25 MHz shift simulation, the scan case
analysis, the kept corner on the database and the GDS (fill counted apart), current density
(worst 2.3% of a limit at a supply pad) and the four-state reset simulation all pass. The clock
report fails: clk's register skew is 0.925 ns at slow (0.724 ns typical, 0.565 ns fast), 104 of
10,185 tree pins exceed the 0.2 ns clock-path slew at slow (worst 0.468 ns at the ``eg_clk``
pad, 0.409 ns at bank 5's clock pin). In the shift mode its per-clock section first found no
register on clk: all_registers takes a clock that the mode does not define for no clock at all,
so the carrier clocks' lists held every register. With that fixed (commit after 0904f72), the
report on the same database gives clk in the shift mode 6,311 registers at 2.07 to 4.14 ns
(skew 2.07 ns) at slow and 98 tree pins over 0.2 ns, and the functional figures are
unchanged.

After the sign-off run, ``make power-sources`` had rewritten the supply feed points from the
new die. They were an input of the final stage, so the next own check that depends on the final
database started the ECO stage again. It was stopped before it wrote ``6_final.odb``, and the
remaining checks were run on the database by path (``ODB=.../results//6_final.odb``). Commit
a3aa2ab takes the feed points out of the final stage's inputs.

Recorded figures
----------------

A whole ``signoff run --record`` of the same database (a clone at 2f49d94 with the crossing entry
of 5f095a6 and the feed points that make power-sources wrote, -j 6, about 66 minutes, DRC
3,499 s of it) ended::

    SIGNOFF OPEN crowbar_rsq (not signed off): 26 passed; open: slack, clocks, electrical; not
      applicable: frozen, rebuilt, levels, faults, record

with the same figures as above, and wrote runs/signoff.csv.

What is left
------------

- The two setup misses lie at copies of channel 1's bus clock gate that the scripted tree put
  beside their registers above row 3, about 1 mm from the enable's register ``bus_bank[0]``.
- Shift hold at the carrier data pads: the capture flops take clk through the test clock muxes
  at 3.46 to 3.82 ns of insertion at slow (1.35 to 1.58 ns on their own clocks in func), and
  delay cells on those paths would cost the carriers'
  functional setup. The shift port skew comes from the same registers.
- The clk tree's skew (0.925 ns against 0.3 ns), its slew misses, the trunk's missing
  non-default rule and the egress branch.
- Not run: another ECO round, which the stage does not chain, and a second whole ``make signoff``
  with commits 5f095a6 and later.
