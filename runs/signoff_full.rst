Whole sign-off run with pad straps
==================================

The second routed database (work folder ``build/run_pads``, flow of commit 3356d2a with the
pad feed points of commit 7a0bc0e) adds a strap from every core supply pad to its ring side,
joins the delay line's supplies, repairs on global route parasitics, repairs antennas at
global route and after detailed routing, and places fill cells after routing. Global routing
took 8.3 minutes with no overflow (5.19 m of wire), detailed routing with its two antenna
rounds 44.1 minutes on 8 threads and ended with no violation. The whole ``signoff run
--record`` (8 jobs) was started at 08:31 on this layout. Every check but drc had reported by
09:00; the DRC deck was stopped at 10:25 without a report, to leave the machine to CI, so the
run did not end and wrote no report.json or runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - this run
   * - crossings
     - 11 of 12
     - pass
   * - grid, ir
     - fail, error
     - pass, pass (fed at the eleven pad straps)
   * - antenna
     - 108 nets
     - 2 nets in the flow's own check
   * - setup, func, slow (ns)
     - \-6.35
     - \-3.42 (release loop, ``pointer_plus_one`` to ``present_reg``)
   * - setup, func, typical and fast (ns)
     - +0.55, +1.08
     - +0.98, +0.81
   * - hold, func, slow / typical / fast (ns)
     - \-0.31 / -0.18 / -0.12
     - \-0.23 / -0.19 / -0.16 (SRAM data inputs)
   * - hold, shift, slow (ns)
     - \-2.41
     - \-2.15 (``eg_ready`` into its synchronizer, scan inputs)
   * - lvs
     - pass
     - 20 of 25
   * - placement, macros, routing, power, corners, sdc, constrained, exceptions, parasitics, gatesim, rtl, equiv, structure, bench, coverage, mutants, design, lock, size
     - pass
     - pass

The worst setup path after routing is the release loop's presence read, which read -0.14 ns
at global route. The bitmap lies in channel B and along the egress strip, so the 1024:1 read
at ``pointer_plus_one`` spans about 1.5 mm, and routed wire delay is larger than the global
route estimate. The shift-mode hold misses come from inputs that the flow's own SDC times
against the carrier clocks only, so no hold buffers were added for their paths to clk. LVS
passed on the first run and fails five items here, where the pad straps, antenna diodes after
routing and fill after routing are new; the extraction warns that two ports are shorted.

Project checks on this layout (``make kept-corner kept-corner-gds floorplan-check reset-sim
clock-report`` with the run's database)::

    PASS kept_corner_signal_wires: 0 of 738299 signal wire and via shapes in the corner
    PASS kept_corner_gds_metal: 0 shapes of Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4, TopVia1 in the corner
    PASS floorplan_utilization: 57.9% of the free L (818049 um2 of cells in 1413596 um2), target 52%
    PASS reset: eg_valid, irq and spi_miso low and eg_clk running for 2000 cycles after a 100 ns rst_n
    clk registers       5401 pins  insertion  2.501 to  4.125 ns  skew  1.624 ns   (slow, estimated parasitics)
    eg_clk delay line   1.545 ns (inverter and two delay cells)

The clock report was run without sign-off's SPEF (placement estimates). The current-density
check was not run on this layout, since it needs the sign-off run's current files, which
exist only once the run ends.

Next: an ECO stage on the routed database with shift-mode input delays, repair of the
remaining slew and capacitance misses, and timing repair of the release loop on extracted
parasitics; the LVS items; Activ and GatPoly fill for the density rules.

.. figure:: route_final.png

   Routed layout: standard cells (blue), SRAMs (red), pads (grey) and the kept corner (green).

.. figure:: route_final_congestion.png

   Routing congestion of the final layout, from the flow's final report.
