Clock balance on the extraction
===============================

The make signoff of 33c052c left clk with 0.800 ns of skew at slow (insertion 3.055 to
3.854 ns) against the 0.3 ns aimed at, although the tree step's balance pass had reached 3.947
to 4.097 ns on placement estimates. It also left 29 clock-tree pins over the constraints' 0.2 ns
clock-path slew and one capacitance pin over at sign-off.

Cause of the skew
-----------------

We read clk's sinks on the final database of 33c052c twice, with sign-off's slow extraction and
with the flow's placement estimate, and then the difference per tree net (``openroad`` scripts
run by hand). The per-net error was below 0.01 ns on most nets but reached 0.05 to 0.15 ns on the
tree's long upper nets, of 600 to 1,700 um. The estimate spread the vias' resistance over the
length at 0.072 vias per um, but the routed tree carries 0.23 vias per um on nets under 100 um and
0.017 on nets over 700 um, some of them on TopMetal1. The long nets therefore read too slow, the
balance delayed every other branch to match them, and after routing those branches came late.

A search of the clock wire's resistance and capacitance on the same database gave these spreads
of the difference between extraction and estimate over clk's 5,572 sinks:

.. list-table::
   :header-rows: 1

   * - resistance, capacitance per um
     - spread of the difference
   * - 1.881 ohm, 0.19 fF (the length-weighted means used before)
     - 0.503 ns
   * - 1.2 ohm, 0.19 fF
     - 0.315 ns
   * - 0.7 ohm, 0.15 fF
     - 0.256 ns
   * - 0.5 ohm, 0.17 fF (adopted)
     - 0.243 ns
   * - 0.3 ohm, 0.19 fF
     - 0.239 ns

No pair went below about 0.24 ns, which comes from many small errors along paths of 15 to 20
stages. We took 0.5 ohm and 0.17 fF (eba54af), whose capacitance stays near the layers' own.

Fixes
-----

- The tree step's balance uses the fitted clock RC. In the make gds of 45e9e9a at 7 threads it
  put in 1,655 balance buffers (1,812 before), global route read setup +0.053 ns and hold
  +0.053 ns, and the ECO read clk's routed sinks from 3.088 to 3.396 ns, a spread of 0.308 ns
  against 0.874 ns on the routed database of 33c052c.
- The ECO stage runs the balance passes again on sign-off's extraction of the routed database
  (45e9e9a). A net that a pass changes is estimated again, and every other net keeps its
  extracted figures.
- Before that balance, repeaters go every 500 um on the tree's long nets (d468c2a). Without them,
  a balance that changed such a net missed by up to 0.13 ns: sign-off read ``clktree_6_4``'s net
  at 0.36 pF against 0.26 pF estimated, and the stage after it at 0.341 ns against 0.222.
- The carrier and SPI clock pads' nets get an ``sg13g2_buf_4`` at the nearest row, and the
  ``eg_clk`` delay line an ``sg13g2_buf_8`` to its pad (45e9e9a).
- Drivers of nets that gained antenna diodes in the ECO's antenna rounds are held to the
  capacitance limit with a tenth to spare (45e9e9a).
- Hold is repaired once more after legalization, with the new cells' nets estimated on their
  legal places (56f3d55). In the first trial two delay cells on ``rst_n``'s path read 0.66 ns
  slower at their first place than in the extraction, and shift removal at rx1's reset
  synchronizer missed by 0.213 ns at sign-off.
- The ECO renames nets that share a name with an instance before it writes the database
  (56f3d55). ``insert_buffer`` gave each balance buffer and its net the same name, and sign-off's
  SPEF reader then took 939 of the nets' nodes for pins (STA-1652) and left the nets partly
  annotated.

Trials
------

Each trial ran the final stage by hand at 7 or 8 threads on a routed database, and then
``signoff run --only slack,electrical,clocks`` (with routing and antenna on the first two) and
``make clock-report`` on the result.

.. list-table::
   :header-rows: 1

   * - trial
     - routed database
     - balance in the ECO's view
     - clk skew at slow, extracted
     - clock-path pins over 0.2 ns at slow
     - sign-off
   * - ECO of 45e9e9a
     - 33c052c
     - 0.874 to 0.172 ns, 622 buffers
     - 0.335 ns
     - 19, worst 0.341 ns (``spi_sclk`` pad)
     - electrical passed; shift removal -0.213 ns and shift hold -0.006 ns at slow
   * - make gds of 45e9e9a
     - its own
     - 0.308 to 0.141 ns, 899 buffers
     - 0.422 ns
     - 13, worst 0.330 ns (``spi_sclk`` pad)
     - slack, electrical, clocks, routing and antenna passed; 939 SPEF pins unread
   * - ECO of 56f3d55, without the renaming
     - 45e9e9a
     - as above
     - not read
     - not read
     - slack and electrical passed; the second hold pass found no violation
   * - the same, nets named apart
     - 45e9e9a
     - as above
     - 0.448 ns
     - 16, worst 0.336 ns (``spi_sclk`` pad)
     - slack, electrical and clocks passed (setup +0.347 ns, hold +0.026 ns)
   * - repeaters every 500 um before the balance
     - 45e9e9a
     - 0.715 to 0.151 ns, 524 buffers (26 repeaters)
     - 0.275 ns
     - 8, worst 0.433 ns (``spi_sclk`` pad, a repeater 257 um from it)
     - slack, electrical and clocks passed (setup +0.312 ns, hold +0.054 ns)

The last trial was taken, with the pads' buffers moved ahead of the repeaters so that the
``spi_sclk`` pad keeps its buffer at the nearest row (d468c2a). That order was not tried by hand;
the make signoff of d468c2a is its first run.

Lines from the trials' reports (the partial sign-off runs, then the ECO's log)::

    ECO of 45e9e9a on 33c052c's database:
      fail removal/shift/slow_1p08V_125C: -0.21284 ns (at least 0), rst_n to
        u_core.u_clocks.g_rx[1].u_reset.sync_reg/RESET_B; 2 of 2196 endpoints miss
      fail hold/shift/slow_1p08V_125C: -0.006165 ns (at least 0), rx2_data[2] to
        u_core.g_lane[2].u_lane.u_packer.capture_data[2]_reg/D
    make gds of 45e9e9a, sign-off's STA log:
      [WARNING STA-1652] .../slow_1p08V_125C.spef line 161934, pin clktrim_67221726:10 not found.
    repeaters before the balance:
      [INFO RSZ-0048] Inserted 26 buffers in 10 nets.
      Clock balance: 524 buffers of sg13g2_buf_2
      SIGNOFF PARTIAL crowbar_rsq (not signed off): 3 passed

In the trials of 56f3d55 the partial runs ended SIGNOFF FAIL only on the pending row of the
capacitance pin, which sign-off fails once nothing is over under it; every electrical item
passed. The trials changed clock and hold cells on the same layout, so they have no layout
picture of their own. The adopted one's layout is that of the make signoff of d468c2a.

Buffers at the test clock muxes
-------------------------------

A last trial by hand, after the make signoff of d468c2a, put an ``sg13g2_buf_8`` at each test
clock mux's output in the ECO stage of e3d767d, on the routed database of 45e9e9a. The
clock-path pins over 0.2 ns at slow fell from 11 to 7 in the functional mode and from 9 to 3 in
shift, and clk's skew read 0.294 ns. Shift removal at rx1's reset synchronizer then missed at
sign-off, although the ECO's second hold pass on the legal places found no violation::

    fail removal/shift/slow_1p08V_125C: -0.098252 ns (at least 0), rst_n to
      u_core.u_clocks.g_rx[1].u_reset.sync_reg/RESET_B; 2 of 2196 endpoints miss
    SIGNOFF FAIL crowbar_rsq (not signed off): 2 passed; failed: slack

It was not taken. The mux buffer puts rx1's reset synchronizer later in shift, and the ECO's
view of the ``rst_n`` path still differs from sign-off's by more than its margin there.

Clock-path slew at the pads
---------------------------

The board driver of every port is an ``sg13g2_buf_4``, as the specification's limits state, and
it drives the pad's input with a slow edge. The pad's core side then gives about 0.17 ns of slew
into 24 fF at slow and about 1.9 ps more per fF. The ``clk`` and ``spi_sclk`` pads stand over
row 3's SRAMs, whose nearest row lies about 470 um away, so their core-side pins read 0.29 and
0.33 ns whatever buffer the net gets. The carrier pads on the south side are 101 um from the
core and read 0.20 ns with a buffer at the nearest row. These misses remain in the clock report.

Not checked
-----------

- The trials read only slack, electrical and clocks (and routing and antenna on the first two),
  not DRC, LVS or IR drop.
- The fitted clock RC rests on one database, that of 33c052c.
- The gated leaves' and the SRAMs' arrivals were not compared with the estimate one by one.
