make signoff with the clock balanced on the extraction
=====================================================

We ran ``make gds`` of 45e9e9a (the fitted clock RC and the ECO's first balance on the
extraction) in a fresh clone with ``build/`` linked to an empty folder, at ``NUM_CORES=7``. The
ECO changes of 56f3d55 and d468c2a and the pending list of f8d281e were then pulled into the
same clone. Every stage up to detailed routing was kept because its inputs had not changed, and
the final stage, the GDS, the whole sign-off and the own checks ran in ``make signoff`` at
``NUM_CORES=14``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement, detailed placement
     - 31, 20, 126, 76 s
     -
   * - clock tree, global route
     - 272, 262 s
     - 1,655 balance buffers; setup +0.053 ns and hold +0.053 ns in the flow's view, no overflow
   * - detailed routing
     - 1,553 s at 7 threads
     - 0 violations
   * - final stage (extraction of the routed database and the ECO)
     - 49 s and 979 s at 14 threads
     - the ECO's route reached 0 violations after each of three antenna rounds
   * - final report, GDS
     - 162 s, about 7 minutes
     -
   * - ``signoff run``
     - 3,140 s for DRC, the longest check
     - SIGNOFF PASS

The ECO, in its own view on sign-off's parasitics of the routed database:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock pads
     - ``sg13g2_buf_4`` at the nearest row for ``rx0_clk`` to ``rx3_clk`` (56 and 101 um from the pads) and ``spi_sclk`` (463 um); ``clk`` left as it is
   * - long clock nets
     - 24 repeaters on 9 nets
   * - balance on the extraction
     - clk's sinks from 3.133 to 3.848 ns, then 3.719 to 3.870 ns after eight passes and 524 buffers
   * - functional, shift and second hold repairs
     - setup +0.330 ns and hold +0.097 ns at the end; the second pass on the legal places found no hold violation
   * - limits after the antenna rounds
     - 85 drivers of nets with new diodes read, none over the limit with a tenth to spare
   * - net names
     - 524 nets renamed apart from their buffers

Sign-off
--------

::

    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - 33c052c
     - d468c2a
   * - setup WNS at slow, functional mode
     - +0.555 ns
     - +0.319 ns (``irq`` output)
   * - hold WNS, functional mode, slow / typical / fast
     - met
     - +0.266 / +0.144 / +0.046 ns
   * - hold WNS, shift mode, slow / typical / fast
     - met, worst +0.026 ns at fast
     - +0.057 / +0.140 / +0.046 ns
   * - capacitance and slew pins over
     - 1 capacitance pin (309.4 fF)
     - none
   * - clocks, antenna, routing, DRC, LVS
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 0.25% / 0.39%
     - 0.25% / 0.40% (4.84 mV)
   * - power on the workload
     - 86.35 mW
     - 87.72 mW
   * - standard cell area
     - 826,476 um2
     - 831,843 um2
   * - wire length
     - 3.695 m
     - 3.706 m

The project's checks
--------------------

``make signoff`` ran them after the sign-off run. All passed but the clock report:

.. list-table::
   :header-rows: 1

   * - figure at slow, functional mode
     - 33c052c
     - d468c2a
   * - clk insertion
     - 3.055 to 3.854 ns
     - 3.724 to 4.017 ns
   * - clk skew (target 0.3 ns)
     - 0.800 ns
     - 0.293 ns
   * - SRAM clock pins
     - 3.055 to 3.657 ns
     - 3.781 to 3.964 ns
   * - egress output registers
     - 3.093 to 3.412 ns
     - 3.724 to 3.905 ns
   * - clock-path pins over 0.2 ns
     - 29 of 14,255, worst 0.422 ns (``eg_clk`` pad input)
     - 11 of 15,050, worst 0.333 ns (``spi_sclk`` pad core side)

The pins still over are the ``clk`` and ``spi_sclk`` pads' core sides (0.294 and 0.333 ns),
the far ends of those two nets, and the nets from the test clock muxes of carriers 1 and 2 to
their tree builders' root buffers (0.200 to 0.249 ns). The first two cannot meet 0.2 ns in this
floorplan (run record *Clock balance on the extraction*). The mux nets could take a buffer at
the mux, which this run does not have. At typical one pin is over (0.204 ns at the ``spi_sclk``
pad) and at fast none. The shift mode's clk skew, which counts the carrier and SPI registers
behind the test clock muxes, reads 0.917 ns at slow. The floorplan check read 56.2% of the free
L on the final database.

The hand-off views were built from this run's final database after it, and ``make
handoff-check`` read them back with no failure: OpenSTA on the views gave sign-off's setup and hold
in both modes at every corner, and the LEF, Liberty and GDS checks passed.

Not checked
-----------

- No ``make signoff`` has run from a clone started at d468c2a or a later commit, and this run's
  stages before the final stage come from 45e9e9a at 7 threads.
- The order of the pads' buffers ahead of the long-net repeaters was first run here.
