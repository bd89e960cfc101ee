Second ECO version, not adopted
===============================

The fourth whole run missed setup by 1.93 ns at slow behind ``sg13g2_buf_1`` repeaters that
drove 140 to 464 fF once routed, hold by 1.24 ns in shift at about 30 paths from the carrier
data pads, clock slew by up to 627 ps at typical on registers that hang on the tree's upper
nets, and port skew by 3 ps at the egress registers. A second version of ``eco.tcl`` (commit
02ff164) aimed at each of these:

- no ``sg13g2_buf_1`` in any repair;
- one ``sg13g2_buf_8`` beside the registers of each clock net whose register clock pins were
  over 0.2 ns of slew at slow (19 nets);
- one ``sg13g2_buf_2`` on each leaf net of the port registers more than 50 ps earlier than
  their mean (5 nets, 9 registers);
- delay cells in front of each data pad endpoint that shift-mode hold repair left (43 cells in
  three rounds);
- setup margin 0.3 ns, functional hold margin 0.1 ns and a second functional hold pass.

A first trial also repaired again on global route parasitics after the new route. At that point
the ECO read hold -1.49 ns in func, which the routed wires did not show before, and
``repair_design`` stopped on a delay cell marked ``dont_touch`` (RSZ-3006), so both were
dropped.

It ran on the routed database of the fourth run (``build/eco2_dev``, 7 threads, 54 minutes)
and was judged by ``signoff run --only slack,clocks,electrical,antenna``.

Before the new route the ECO's own timing looked better than the first version's::

    ECO functional mode after the shift repair   setup +0.063   hold -0.185 (scan_en, flow constraints)
    ECO functional mode, hold repaired again     setup +0.058   hold +0.100   shift hold +0.050

Sign-off on the routed result was much worse:

================================  ===================  ==================
item, slow corner                  first ECO (run 4)    second version
================================  ===================  ==================
setup, func                        -1.93 ns             -5.01 ns
hold, func                         -0.18 ns             -2.32 ns
hold, shift                        -1.24 ns             -2.32 ns
clock slew at typical              627 ps, 39 pins      478 ps, 17 pins
port skew, clk, func               0.503 ns             0.595 ns
capacitance pins over              59                   80
antenna nets                       0                    5
================================  ===================  ==================

::

    fail setup/func/slow_1p08V_125C: -5.0114 ns, u_core.u_egress.read_entry_reg/Q to
      u_core.g_bank[6].u_bank_port.sram_address[6]_reg/D
         2  587.2709    8.6879    6.3926   16.5594 ^ _37385_/Y (sg13g2_o21ai_1)
    fail port_skew/shift/slow_1p08V_125C/clk: 2.9184 ns (at most 1.2),
      u_core.g_bank[7].u_bank_port.capture[53]_reg/CLK at 6.453, mean 3.535
         1  548.6614    3.4424    2.4836    5.0129 ^ u_core.g_bank[7].u_bank_port.u_capture_gate.u_cell/GCLK
    fail setup: rx3_data[3] to u_core.u_release.bitmap[1002]_reg -0.2278 ns

Three causes were read in the reports:

- The net from ``_37385_`` (an ``sg13g2_o21ai_1``) to bank 6's address register came out of the
  new route at 587 fF. The cells did not move, and the ECO's own timing on the old wires had no
  slew or capacitance violation there, so the new route of every signal net made the wire much
  longer. Other nets grew in the same way (up to 657 fF).
- Bank 7's capture clock gate drove 548 fF at 3.4 ns of slew, so its capture registers were
  clocked up to 2.9 ns after the mean, and the worst hold paths of both modes end there. Why the gate's
  output carried that load was not found.
- The delay cells at the data pads also lengthen the path from the carrier pads to the first
  scan flops' scan inputs, which the functional constraints time from the carrier clock. One
  such path then missed setup by 0.23 ns. Hold in shift and setup in func compete for the same
  pin here. This is probably also why the stock hold repair stopped on those paths (RSZ-0064).

The version was reverted (commit c37984d). The clean ``make signoff`` run uses the first ECO.
What carries over: the routed nets' lengths are not kept by a new route of every net, so the
next ECO should route only the nets that it changed, or extract its result again and repair a
second time. The scan-in paths need either chains that start on a register clocked by the
carrier's own clock, or a reasoned exception in the functional mode, before their hold in shift
can be repaired.

Not checked on this layout: DRC, LVS, IR drop and the project's own scripts.

.. figure:: route_eco_second.png

   Layout after the second ECO version: standard cells (blue), SRAMs (red), pads (grey) and
   the kept corner (green).
