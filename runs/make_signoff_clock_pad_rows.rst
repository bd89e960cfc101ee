make signoff with the clock pad rows
====================================

We ran ``make signoff`` of 995fc85 (the clock pad rows and test clock mux buffers) in a fresh
clone with ``build/`` linked to an empty folder, at ``NUM_CORES=7``. It ended SIGNOFF FAIL on
shift hold (run record *Clock pad rows and test clock mux buffers*). The ECO changes of
ec601e3 and 43645b4 were then pulled into the same clone. Every stage up to detailed routing
was kept because its inputs had not changed, and the final stage, the GDS, the whole sign-off
and the own checks ran in ``make signoff`` at ``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed routing (995fc85)
     - 36, 36, 144, 146, 364, 269 and 1,861 s
     - 2,376 balance buffers at the tree step; no overflow; 0 routing violations
   * - final stage (extraction of the routed database and the ECO)
     - 1757 s at 8 threads
     - balance 3.496 to 4.008 ns, then 3.638 to 3.787 ns after eight passes and 507 buffers; setup +0.252 ns and hold +0.035 ns at the end in the ECO's view
   * - ``signoff run``
     - 3,506 s for DRC, the longest check
     - SIGNOFF FAIL on one Metal2 density window

.. image:: make_signoff_clock_pad_rows.png
   :width: 100%

The final database by unit: lanes 0 to 3 in blue, cyan, green and light green, the crossbar and
bank ports orange, the metadata port brown, the release controller red, the egress violet, SPI
and registers pink, clock cells black and the rest grey.

Sign-off
--------

::

    SIGNOFF FAIL crowbar_rsq (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2800.00, 1200.00) in crowbar_rsq

.. list-table::
   :header-rows: 1

   * - item
     - d468c2a
     - 43645b4
   * - setup WNS at slow, functional mode
     - +0.319 ns (``irq`` output)
     - +0.116 ns (bank 3's ``read_valid`` to egress row 0)
   * - hold WNS, functional mode, slow / typical / fast
     - +0.266 / +0.144 / +0.046 ns
     - +0.183 / +0.109 / +0.059 ns
   * - hold WNS, shift mode, slow / typical / fast
     - +0.057 / +0.140 / +0.046 ns
     - +0.048 / +0.109 / +0.059 ns (``rx2_data[2]`` at slow)
   * - capacitance and slew pins over
     - none
     - none
   * - clocks, antenna, routing, DRC, LVS
     - pass
     - pass, but DRC: one window short of Metal2 density
   * - IR drop, VDD / VSS
     - 0.25% / 0.40% (4.84 mV)
     - 0.26% / 0.42% (5.02 mV)
   * - power on the workload
     - 87.72 mW
     - 89.37 mW
   * - standard cell area
     - 831,843 um2
     - 836,787 um2
   * - wire length
     - 3.706 m
     - 3.751 m

The project's checks
--------------------

``make signoff`` ran them after the sign-off run. All passed but the clock report. The floorplan
check read 56.5% of the free L on the final database.

.. list-table::
   :header-rows: 1

   * - figure at slow, functional mode
     - d468c2a
     - 43645b4
   * - clk insertion
     - 3.724 to 4.017 ns
     - 3.541 to 3.819 ns
   * - clk skew (target 0.3 ns)
     - 0.293 ns
     - 0.278 ns
   * - SRAM clock pins
     - 3.781 to 3.964 ns
     - 3.590 to 3.696 ns
   * - egress output registers
     - 3.724 to 3.905 ns
     - 3.585 to 3.696 ns
   * - clock-path pins over 0.2 ns
     - 11 of 15,050, worst 0.333 ns (``spi_sclk`` pad core side)
     - 11 of 16,439, worst 0.312 ns (``clkbalance_117884/A``)

The pads' core sides read 0.189 ns and the test clock muxes' outputs are no longer among the
worst. Ten of the pins over are the far ends of clk's longest upper nets: ``clktree_7_0``'s net
(1,549 by 397 um, seven pins, with its two antenna diodes), ``clktree_8_0``'s (1,410 by 366 um)
and ``clktree_6_2``'s (358 by 1,172 um). The eleventh is carrier 2's test clock mux input
``A0`` at 0.200 ns, on the net from the pad's ``sg13g2_buf_4`` (listed with OpenSTA on the final
database and sign-off's slow extraction, since the report prints ten). At typical five pins are
over (worst 0.244 ns) and at fast one (0.205 ns), and the shift mode reads 10, 5 and 1. The shift mode's clk skew, which
counts the carrier and SPI registers behind the test clock muxes, reads 0.716 ns at slow.

The one DRC window, (2400, 800) to (3200, 1600) over bank 5, the east end of channel A and the
egress strip, holds 159,844 um2 of Metal2 and its fill, 24.976% against the deck's 25%, 157 um2
short. The make signoff of 995fc85 passed the same rule on its own routing. The kit's fill
script places 1 um Metal2 squares at its default distance of 1.5 um, so a few more wires or
less ECO rerouting in that window decide it.

The hand-off views were built from this run's final database and sign-off parasitics after
it, and ``make handoff-check`` read them back with no failure: OpenSTA on the views gave
sign-off's setup and hold in both modes at every corner to 0.0 ps, and the LEF, Liberty and
GDS checks passed.

Not checked
-----------

- The stages before the final stage come from 995fc85 at 7 threads, and the final stage and
  sign-off ran at 8.
- The trial with the repeaters at the tree step (run record *Clock pad rows and test clock mux
  buffers*) has no make signoff.
