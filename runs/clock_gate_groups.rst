Clock gate groups
=================

Release 1.0 missed the specification's clock slew at typical on four pins: 150.69 ps against
150 at the registers of one egress clock gate copy (``u_core.u_egress.g_row[2]``,
``u_cell_leaf12``). The copy is an ``sg13g2_slgcp_1``, the kit's only clock gate, driving four
flops spread over about 45 um by 38 um. The tree is built to 0.2 ns at slow, which does not
hold 150 ps at typical for this gate.

We read the slew at every register clock pin in an OpenSTA session with the kit's typical
views and the functional constraints. On the release database with sign-off's typical SPEF
the worst pins read 153.9 ps (sign-off's own figure is 150.69 ps), and on the same run's tree
step database with the flow's placement estimates they read 152.4 ps, so the tree step
predicts this miss. We then built the tree again from the release run's placed database with
at most three registers to a gate copy, in a work folder of its own at 6 threads.

.. list-table::
   :header-rows: 1

   * - tree step
     - gate groups
     - gate copies
     - balance buffers
     - clk sinks after balancing (ns, slow)
     - worst register clock slew at typical
     - setup after the tree
     - hold buffers
   * - release 1.0
     - at most 4
     - 564
     - 2,289
     - 3.930 to 4.303
     - 152.4 ps (egress ``g_row[2]``)
     - -0.472 ns
     - 1,551
   * - trial
     - at most 3
     - 749
     - 2,585
     - 3.790 to 4.232
     - 110.7 ps (egress ``g_row[2]``)
     - +0.060 ns
     - 1,500

The tree script's own lines, release run and trial::

    Clock tree of clk: 3421 sinks, 1052 leaf drivers (564 clock gate copies), 5 test clock muxes
    Clock tree of clk: 3421 sinks, 1237 leaf drivers (749 clock gate copies), 5 test clock muxes

.. figure:: clock_gate_groups.png

   The trial's tree step database by unit (``make unit-picture``). The placement is the
   release run's, so the picture shows the units, not the gate copies.

All figures of the table rest on placement estimates at the tree step. The clock slew falls by
a quarter, and the spread of clk after balancing grows from 0.373 to 0.442 ns. Groups of three
are adopted in clock_tree.tcl after the release. The change has not been routed or signed off.
