Clock tree balance
==================

The make signoff of the closure changes left clk with 0.925 ns of skew at slow against the
0.3 ns aimed at, and its shift mode with a port skew of 1.352 ns against 1.2. The scripted tree
reaches every sink through the same number of levels, but its branches carry unequal wire, and
the test clock muxes hung on leaves, so that in shift the carrier and SPI registers, with a tree
of about four levels of their own behind the mux, came about 1.2 ns after clk's own registers.

Every trial below ran from the same commit's RTL (with the forward restart of design review S5)
in a work folder of its own, to the clock tree step or to global route at 6 or 8 threads. The
insertion figures come from ``scripts/clock_report.tcl`` on the tree step's database at
``slow_1p08V_125C`` with placement parasitics (the platform's RC), in each mode, so they are
estimates and compare the trials with one another only. They were not read on routed layouts.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - clk registers in func (ns)
     - all registers in shift (ns)
     - carrier capture flops in shift (ns)
     - hold buffers at the tree step
   * - F
     - muxes on leaves (as in the make signoff), seven branch levels
     - 2.169 to 3.127 (0.958)
     - 2.169 to 4.365 (2.196)
     - 3.73 to 4.04
     - not read
   * - D
     - muxes joined into the grouping at branch level 5
     - 2.549 to 3.623 (1.074)
     - 2.549 to 4.009 (1.460)
     - 2.91 to 3.69
     - not read
   * - E
     - muxes on the nearest buffer two levels below the top, after the tree is built
     - 2.632 to 3.425 (0.793)
     - 2.632 to 3.761 (1.129)
     - 2.73 to 3.44
     - 1,368
   * - G
     - E with the balance pass
     - 3.911 to 4.183 (0.272)
     - 2.846 to 4.208 (1.363)
     - 3.17 to 3.89
     - 1,527
   * - H
     - balance, muxes on branch level 1
     - 3.901 to 4.193 (0.292)
     - 3.901 to 5.385 (1.484)
     - 4.77 to 4.96
     - 1,530
   * - I (adopted)
     - balance, muxes on branch level 4
     - 3.903 to 4.197 (0.294)
     - 3.358 to 4.755 (1.396)
     - 3.41 to 4.37
     - 1,551

Trial D, with the muxes grouped like any other sink, gave the tree an eighth level and raised
clk's spread in func. Trials E to I take each mux's clk input from the nearest buffer of one
branch level after the tree is built. E and the following trials also have eight branch levels,
since removing the five mux pins from the free sinks changed the grouping.

The balance pass walks the tree from the root and puts one ``sg13g2_buf_2`` in front of each
tree buffer or clock gate whose registers and SRAM clock pins all come more than 0.1 ns before
clk's latest sink, as high in the tree as that holds, and times the tree again between passes.
In trial G the spread fell from 0.868 to 0.219 ns over twelve passes (its own figures, with the
flow's fitted layer RC), with 2,605 buffers, and the latest sink moved from 3.70 to 4.29 ns,
because each pass also delays the latest sinks a little. The egress output registers and the
``eg_clk`` port moved together (egress registers 0.8 ns later, ``eg_clk`` port latency from
8.912 to 9.761 ns between E and G), so the output timing against ``eg_clk`` keeps its shape.
The SRAM clock pins join the balance, which raised the hold buffers at the SRAM data inputs.

The shift figures follow the mux level. On level 1 the balance buffers above it put the carrier
registers 0.8 ns after clk's own, and two levels below the top put them up to 1.1 ns before. Level
4 puts the carrier capture flops between 3.41 and 4.37 ns, inside clk's own range. The carrier 3
mux is 808 um from the nearest level 4 buffer, since the strip under bank row 1 has none.

Timing after global route
-------------------------

The flow's repair after global route (its own two-corner view) ended at +0.057 ns of setup for
both E and G, with hold at -0.036 ns for E and +0.050 ns for G. The flow's report after the
antenna repair read -4.47 ns for E and -2.08 ns for G, each on a single gate (an
``sg13g2_o21ai_1`` and an ``sg13g2_nand2_1``) driving 0.46 and 0.55 pF at 5 to 7 ns of slew
once diodes and jumpers were in, which the ECO stage's repair on sign-off's parasitics is
there to fix. Trials H and I were not taken to global route.

What was not checked
--------------------

The balance was judged on placement parasitics at the tree step. Whether clk's skew holds
within 0.3 ns once routed and extracted is read in the release run's clock report. The pass
adds about 2,300 buffers to the clock tree, and their power on the workload was not estimated
separately.
