First whole sign-off run
========================

The first routed database (work folder ``build/crowbar_rsq``, flow of commit e141bc6: channel B
at 130 um, timing repaired after the tree on placement estimates only, antennas repaired at
global route only, fill cells before detailed routing) went to sealed and filled GDS and
through a whole ``signoff run`` (no ``--only``, 6 jobs, 43 minutes). Detailed routing took
25.6 minutes on 8 threads and ended with no violation.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, gatesim, structure
     - pass
     - mutants 27 of 30 (90%), control 17 of 20
   * - placement, macros, routing, lvs, power, corners, sdc, constrained, exceptions, goals
     - pass
     - power 79.4 mW on the workload
   * - crossings
     - 11 of 12
     - the ``spi_miso`` output register, reset by ``rst_n`` like the other SPI flops, was left out of the SPI entry
   * - grid, ir
     - fail, error
     - the delay line's cells are dont_touch, so global_connect skipped their supply pins
   * - antenna
     - 108 nets
     - one round of repair at global route left 20, and routing added the rest
   * - drc
     - 100 markers, all density
     - no Activ or GatPoly fill (left out for its run time), and metal coverage under 25% in 800 um windows at the die's edges and the kept corner
   * - slack
     - setup -6.35 ns (func, slow); hold -0.31 ns (func), -2.41 ns (shift); removal -1.49 ns (shift)
     - long nets and the reset tree never repaired on routed parasitics; shift-mode scan inputs and ``rst_n`` are not constrained in the flow's own SDC, so no hold buffers went in for them
   * - clocks
     - 46 pins at 487 ps (typical)
     - slew at lane 3's CRC registers, over the 150 ps limit
   * - electrical
     - 366 slew and 145 capacitance misses (slow)
     - as for setup
   * - record
     - error
     - runs/signoff.csv did not exist yet

Report lines::

    setup/func/slow_1p08V_125C : -6.3474 ns, u_core.u_egress.entry_valid[1]_reg/Q to
        u_core.g_bank[6].u_bank_port.sram_address[8]_reg/D; 868 of 12978 endpoints miss
    hold/shift/slow_1p08V_125C : -2.4097 ns, rx2_data[1] to u_core.g_lane[3].u_lane.u_fragment.crc[15]_reg/SCD
    pins : 4 supply pins are on no net of their kind: u_core.u_egress.u_delay.g_stage[0].u_cell/VDD, ...
    rule/AFil.g : 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    SIGNOFF FAIL crowbar_rsq (not signed off): 21 passed; failed: crossings, grid, antenna, ir, drc,
        slack, clocks, electrical, record

The run also showed that the core grid had no connection to the supply pads: pdngen's
``-connect_to_pads`` had dropped every pad strap. Sign-off's LVS passed regardless, because
the I/O ring and the core grid carry one net name. The next flow run (commits 62d6f94 to
3356d2a) adds a strap from every core supply pad to its ring side, joins the delay line's
supplies, repairs on global route parasitics, repairs antennas after detailed routing too
and places fill after that, and the SPI entry of the crossings now names the ``spi_miso``
register.
