Second ECO round on sign-off's parasitics
=========================================

After the failed second ECO version (run record *Second ECO version, not adopted*), whose new
route of every signal net stretched some nets to 587 and 657 fF, a second round was tried on
top of the first ECO instead. ``flow/scripts/eco_round2.tcl`` runs as the hook of the stock
fill step on the final database of the fourth run (``build/eco4_dev``, 6 threads, 24 minutes;
``make eco-round2`` repeats it on the flow's own final database):

- sign-off's parasitics of that database, ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``
  from the fourth run, read one corner each, with the incremental global route behind them
  for new nets;
- no ``sg13g2_buf_1`` in any repair; ``repair_design`` with ``test_mode`` free, setup repair
  with a 0.1 ns margin that removes no buffer, and functional hold repair with 0.1 ns;
- legalization of new and changed cells only;
- only the nets with a new, resized or moved cell or with other pins lose their wires
  (2,159 nets), then the incremental global route, detailed route and up to three rounds of
  antenna repair.

The incremental detailed route ran clean. The first ECO routes every net again because such a
route had stopped on DRT-1231 there. Here, with 651 changed cells, it did not.

::

    ECO first ECO routed       worst slack max -2.099   min -0.224
    ECO second round repaired  worst slack max -0.571   min  0.101
    repair_design 61 buffers, 17 resized; setup repair 96 resized; hold repair 161 buffers
    detailed route: 0 violations; antenna repair 116 + 1 diodes; 0 antenna nets

Sign-off's slack, clocks, electrical and antenna checks on the result
(``signoff run --only slack,clocks,electrical,antenna``):

===================================  ===================  ==================
item                                  first ECO (run 4)    second round
===================================  ===================  ==================
setup, func, slow                     -1.93 ns, 218 endp.  -1.20 ns, 42 endp.
setup TNS, func, slow                 -95.0 ns             -5.72 ns
hold, func, slow / fast               -0.18 / -0.08 ns     met / -0.007 ns
hold, shift, slow                     -1.24 ns             -1.25 ns
port skew, clk, slow                  0.503 ns             passes
clock slew at typical                 627 ps, 39 pins      624 ps, 39 pins
slew / capacitance pins over, slow    90 / 59              37 / 29
antennas                              pass                 pass
===================================  ===================  ==================

The worst setup path is now the release loop itself, from ``pointer_plus_one[1]_reg`` to
``present_reg``: a ``sg13g2_buf_2`` at 399 fF on 24 loads and a ``sg13g2_nand3_1`` at 120 fF
and 1.66 ns of slew take 2.5 ns of it. The shift-mode hold misses at the data pads are the
conflict described in the earlier record and were not touched. Clock slew and the SRAM mask
pins' ties were not touched either.

On the database of the clean ``make signoff`` run (run record *make signoff from a clean
checkout*), with that run's sign-off parasitics, the same round gave setup -1.19 ns on 83
endpoints (TNS -19.5 ns, from -2.38 ns and -127.6 ns), hold passing in func at slow and
-0.047 ns at fast on one endpoint, 30 slew and 32 capacitance pins over at slow (from 91 and
69), and antennas passing, with 839 cells changed and 2,472 nets routed again. Port skew stayed
at 0.598 ns there.

A third round, the same script on this round's own sign-off parasitics (``build/eco5_dev``,
387 changed cells, 1,579 nets routed again), made setup worse again: -2.09 ns on 72 endpoints
(TNS -75.0 ns), again at ``present_reg``, while functional hold then passed at every corner and
antennas passed. Routing the touched nets again still moves the release loop's wires by more
than the repair gains, so rounds do not converge by repetition alone, and the loop needs
placement or logic work rather than another round.

This round is not yet part of ``make signoff``. It needs sign-off's parasitics of the final
database, so it belongs after a first sign-off run, and the whole run must then be repeated
on its result, which was not done: DRC, LVS, IR drop, gate simulation and the project's own
scripts have not been run on this layout. The next step is the round as a stage of the flow,
with the release loop's placement looked at before any further round.

.. figure:: route_eco_round2.png

   Layout after the second ECO round: standard cells (blue), SRAMs (red), pads (grey) and the
   kept corner (green).
