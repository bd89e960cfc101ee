Clock pad rows and test clock mux buffers
=========================================

The make signoff of d468c2a ended SIGNOFF PASS, but the clock report found 11 clock-tree pins
over the constraints' 0.2 ns clock-path slew at slow. The worst were the core sides of the
``clk`` and ``spi_sclk`` pads (0.294 and 0.333 ns), the far ends of those two nets, and the nets
from the test clock muxes of carriers 1 and 2 to their trees (0.200 to 0.249 ns).

Cause
-----

The kit's input pad has a falling output transition of 0.208 ns at slow into its smallest
tabulated load of 24 fF, whatever its input slew, and 1.7 ps more for each fF above that. Its
core-side pin must therefore see less than about 19 fF. The west and south carrier pads met that
with a buffer at the nearest row, about 100 um from the pad (0.183 to 0.188 ns at sign-off). Row 3
stood at the core's north edge, so the nearest row to the north pads lay below its SRAMs, and the
``clk`` and ``spi_sclk`` pads drove about 470 um of wire, 71 and 89 fF in sign-off's extraction.
The previous records put the pads' slew down to the board driver's slow edge, which was wrong:
the load set it.

Each test clock mux (``sg13g2_mux2_2``, the kit's largest) drove the tree builder's two root
buffers, 32 fF of pins, up to 120 um away (``report_net`` on the final database of d468c2a).

Fix
---

- Row 3 stands two cell rows (7.56 um) lower, and those two rows above it are kept only under
  the ``clk`` and ``spi_sclk`` pads, from 60 um west of the one to 60 um east of the other, so
  that their rails cross TopMetal1 stripes. A soft placement blockage keeps global placement out.
  Channel B loses 7.56 of its 347.88 um, and the core, die and free L are unchanged.
- The tree step puts an ``sg13g2_buf_4`` at the nearest row to each clock input pad, and an
  ``sg13g2_buf_16`` beside it where the net's loads lie more than 250 um away. This replaces the
  ECO stage's pad buffers.
- After the tree builder, an ``sg13g2_buf_16`` beside each of the five test clock muxes drives
  the mux's net. Put in before the tree builder, the buffers left the carrier and SPI trees
  unbuilt, because the builder skips a net that a buffer already drives::

      [WARNING CTS-0105] Net "clock_mux_net17877" already has clock buffer clock_mux_buffer17877. Skipping...

At the tree step's placement estimates the pads' core sides read 0.191 to 0.206 ns and the
muxes' outputs 0.140 to 0.171 ns. Global routing ended with no overflow and setup +0.05 ns in the
flow's report, as in the run of d468c2a.

make signoff of 995fc85
-----------------------

A fresh clone of 995fc85 at ``NUM_CORES=7``.

.. image:: clock_pad_rows.png
   :width: 100%

The final database by unit: lanes 0 to 3 in blue, cyan, green and light green, the crossbar and
bank ports orange, the metadata port brown, the release controller red, the egress violet, SPI
and registers pink, clock cells black and the rest grey. The pad buffers are the specks above
row 3 under the north pads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement, detailed placement
     - 36, 36, 144, 146 s
     -
   * - clock tree, global route
     - 364, 269 s
     - 2,376 balance buffers (1,655 in the run of d468c2a), sinks 3.177 to 3.340 ns in the flow's view
   * - detailed routing
     - 1,861 s
     - 0 violations
   * - final stage (extraction and the ECO)
     - 2,663 s
     - 29 repeaters on 13 long clock nets; balance 3.496 to 4.008 ns, then 3.873 to 4.024 ns after six passes and 608 buffers; setup +0.205 ns and hold +0.078 ns at the end in the ECO's view

Sign-off ended::

    SIGNOFF FAIL crowbar_rsq (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
            fail hold/shift/slow_1p08V_125C: -0.26015 ns (at least 0), scan_en to u_core.g_lane[3].u_lane.u_fifo.g_row[7].data[14]_reg/SCE; 87 of 21130 endpoints miss, by 6.475 ns in all

Setup was met by +0.247 ns at slow, and electrical, clocks, DRC (3,789 s), LVS, antennas and the
IR drop passed. The project's checks all passed, the clock report among them: no clock-tree pin
over 0.2 ns in either mode at any corner, worst 0.197 ns at slow. The pads' core sides read
(OpenSTA on the final database with sign-off's slow extraction):

.. list-table::
   :header-rows: 1

   * - pad
     - d468c2a
     - 995fc85
   * - ``clk``
     - 0.294 ns (71 fF)
     - 0.189 ns (14 fF)
   * - ``spi_sclk``
     - 0.333 ns (89 fF)
     - 0.189 ns (14 fF)
   * - ``rx0_clk`` to ``rx3_clk``
     - 0.183 to 0.189 ns
     - 0.184 to 0.188 ns
   * - worst clock-path pin at slow, functional mode
     - 0.333 ns, 11 of 15,050 pins over
     - 0.197 ns, none of 16,697 over

clk's skew at slow rose to 0.353 ns (insertion 3.958 to 4.311 ns), over the 0.3 ns aimed at, and
power on the workload read 90.1 mW, cell area 840,810 um2 and wire 3.754 m.

Shift hold at the scan enables
------------------------------

The scan enable's paths to carrier 3's FIFO rows, to the release controller and to bank 6's port
missed shift hold at slow. The ECO's shift repair had read every scan enable at +0.052 ns or
better. We rebuilt the ECO's view of the final database by hand (the routed database's
extraction for unchanged nets, placement estimates for the nets of new and moved cells) and
compared it with sign-off's on the worst endpoint:

.. list-table::
   :header-rows: 1

   * - figure at g_row[7].data[14]_reg/SCE, shift mode, slow
     - ECO's view (rebuilt)
     - sign-off
   * - scan_en arrival
     - 3.959 ns
     - 3.842 ns
   * - clock arrival
     - 4.179 ns
     - 4.419 ns
   * - hold slack
     - +0.021 ns
     - -0.336 ns (our OpenSTA run; sign-off's own -0.260 ns)

Most of the 0.36 ns lies on clk's path to carrier 3's test clock mux, through the ECO's
repeaters on the tree's long nets: their new nets are estimated, and those that cross row 2
read far less than their routes round the SRAMs carry (``wire21875``'s net 94 fF against 140,
``clktree_7_1``'s net 88 against 221). A first fix moved scan_en 0.4 ns early in the ECO's first
shift pass, like the tester's other inputs (ec601e3). Run by hand on the same routed database
(``make final`` in a copy), it cleared the scan enables but left shift hold at -0.215 ns on
``eg_ready``'s synchronizer, whose clock comes through the same repeaters.

Skew of clk
-----------

The latest sink, ``u_core.u_egress.g_row[0].data[2]_reg``, read 3.993 ns in the rebuilt ECO view
and 4.311 ns at sign-off. Its path passes three of the ECO's repeaters and four balance buffers
on nets that cross row 2. The balance had read that branch early and delayed it.

Trial without the ECO's repeaters
---------------------------------

The ECO stage of ec601e3 without ``repair_clock_nets -max_wire_length 500``, run by hand on the
same routed database (``eco_trial`` in a copy), with sign-off's slack, electrical and clocks
checks and the clock report on its result:

.. list-table::
   :header-rows: 1

   * - figure
     - with repeaters (ec601e3)
     - without
   * - ECO's balance, last pass
     - 3.873 to 4.024 ns, 608 buffers
     - 3.638 to 3.787 ns, 507 buffers
   * - sign-off slack
     - fail, shift hold -0.215 ns
     - pass, setup +0.116 ns, hold +0.048 ns
   * - clk skew at slow (clock report)
     - 0.353 ns
     - 0.278 ns (3.541 to 3.819 ns)
   * - clock-path pins over 0.2 ns at slow
     - none
     - 11, worst 0.312 ns

Without the repeaters, the far ends of the tree's longest nets break the slew limit:
``clktree_7_0``'s net (1,549 by 397 um, seven pins) and ``clktree_8_0``'s (1,410 by 366 um) in
channels A and B, and ``clktree_6_2``'s (358 by 1,172 um) across rows 1 and 2. 43645b4 takes the
stage without the repeaters, since sign-off passes with it. The repeaters belong in the tree
step, before routing, so that their nets are routed and extracted before the ECO reads them.

Trial with the repeaters at the tree step
-----------------------------------------

The repeaters belong before routing, so that their nets are routed and extracted before the ECO
reads them. We ran the scripts of 43645b4 with ``repair_clock_nets -max_wire_length 500`` added
to the tree step ahead of its balance, from the tree step on, in the same copy (``make final``,
then sign-off's slack, electrical and clocks checks and the clock report):

.. list-table::
   :header-rows: 1

   * - figure
     - 43645b4 (run by hand without repeaters)
     - repeaters at the tree step
   * - repeaters, tree step's balance buffers
     - none, 2,376
     - 26 on 12 nets, 1,915
   * - ECO's balance, last pass
     - 3.638 to 3.787 ns, 507 buffers
     - 4.037 to 4.179 ns, 637 buffers
   * - sign-off slack
     - pass, setup +0.116 ns, hold +0.048 ns
     - pass, setup +0.331 ns, hold +0.066 ns
   * - sign-off electrical
     - pass
     - fail, 2 pins over the slew limit at slow (``_41238_/B`` 2.569 ns against 2.507, on a
       logic net)
   * - clk skew at slow (clock report)
     - 0.278 ns
     - 0.195 ns (4.013 to 4.208 ns)
   * - clock-path pins over 0.2 ns at slow
     - 11, worst 0.312 ns
     - 1 in each mode, ``clktree_8_0/A`` at 0.210 ns, behind an ``sg13g2_buf_8`` repeater
       (``wire17905``)

Sign-off's partial run on the trial's final database printed::

    PASS  slack        42 of 42 items passed, 58 s
    FAIL  electrical   17 of 19 items passed, 58 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _41238_/B 2.569 ns (at most 2.507), _41232_/Y 2.567 ns (at most 2.507)
    PASS  clocks       25 of 25 items passed, 109 s
    figures: period_ns=10 setup_slack_ns=0.33145 hold_slack_ns=0.065641

.. image:: tree_step_repeaters.png
   :width: 100%

The trial's final database by unit, in the colours above.

This is the better tree: the ECO's view and sign-off now agree on clk to 0.03 ns at the late end.
It is not taken in this session, because it changes the tree step and needs a make signoff from
there, and the trial still leaves the two slew pins and the one clock pin. The repeater's drive
(the repair chose ``sg13g2_buf_8`` on one net) and the ECO's limit repair on that logic net are
the next fixes.

Not checked
-----------

- The by-hand runs used copies of the clone's build folder and scripts, not commits, and their
  sign-off runs covered slack, electrical and clocks only. The trial with the repeaters at the
  tree step has no DRC, LVS or IR result.
- Only the trial with the repeaters at the tree step has a layout picture. The databases of the
  trials of ec601e3's ECO and of the ECO without repeaters were not drawn; the second is the
  ECO stage of 43645b4 on the same routed database, whose make signoff gave the same ECO figures
  (record *make signoff with the clock pad rows*).
- The 995fc85 run's ECO view was rebuilt by hand, not read from the run.
