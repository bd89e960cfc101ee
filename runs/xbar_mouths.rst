Crossbar bus registers at the channel mouths
============================================

The ECO stage of the 9085fce run stalled at about 171 violations, and a rerun held to six
iterations left 645 over row 2, on the crossbar's ``bus_data`` nets and the ECO's buffers on them
(run record *make signoff with row 3 at the north edge*). We read where global placement had put
the crossbar and the lanes, by unit (``unit_cells.tcl``), in ``3_3_place_gp.odb`` of that run.
Medians, in um:

.. list-table::
   :header-rows: 1

   * - registers
     - 9085fce x
     - 9085fce y
     - this change x
     - this change y
   * - channel A bus (``bus_data[63:0]``)
     - 2026
     - 1341
     - 471
     - 886
   * - channel B bus (``bus_data[127:64]``)
     - 1981
     - 1556
     - 473
     - 1385
   * - lane 0 to 3 word registers (``wr_data``)
     - 1895 to 2154
     - 1434 to 1520
     - 470 to 499
     - 967 to 1178

So both channels' bus registers and all four lanes' words sat above row 2, at the middle of
channel B, the centre of gravity of the eight bank ports. Channel A's bus then had to cross row 2
to reach its six ports. Global routing took it over banks 4 and 5 on TopMetal1 and Metal5. In
the global route of 9085fce, 137 nets had guides more than 30 um inside banks 4 and 5. Traced
back through their buffers, at least 51 of them were the bus's data, row and bank bits.
Detailed routing found room for them once, but the ECO's buffers on those nets needed new
wires over the same banks.

Change
------

``flow/scripts/xbar_mouths.tcl`` places each channel's bus registers in the eight rows at the
middle of the channel's west end, packed westwards from the bank array's west halo. Channel A's
go between rows 1 and 2, channel B's between row 2 and the kept corner. They stay fixed through
global placement only and are freed with the SRAM port cells in ``place_gp_post.tcl``. This is
the floorplan's plan for the switch and arbiters, at the ingress strip's east edge at both mouths.

Trial to global route
---------------------

Two variants ran from the synthesized netlist of 9085fce to global route at 7 threads each, in
work folders of their own. Variant A is the change above. Variant B placed channel B's registers
at the kept corner's south-east corner (x 1,318 um), nearer banks 6 and 7. The flow's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - 9085fce
     - A (west mouths)
     - B (channel B at the corner)
   * - detailed placement HPWL
     - 3.097 m
     - 3.024 m
     - 3.022 m
   * - setup WNS / TNS at global route, before repair
     - -3.897 / -507.3 ns
     - -1.542 / -118.2 ns
     - -2.175 / -177.2 ns
   * - setup WNS at global route, after repair
     - -1.444 ns
     - +0.060 ns
     - +0.087 ns
   * - hold WNS / hold buffers at global route
     - -0.027 ns / 0
     - +0.047 ns / 105
     - +0.053 ns / 21
   * - global route wire, overflow
     - 4.75 m, 0
     - 4.57 m, 0
     - 4.59 m, 0
   * - routing resource used
     - 12.68%
     - 12.17%
     - 12.23%
   * - nets over banks 4 and 5 (guides 30 um inside)
     - 137, at least 51 of them bus bits
     - 50, none of them bus bits
     - 60, none of them bus bits

With the bus registers at the mouths, global placement moved the lanes' core sides into the west
strip between the mouths, and the release controller gathered in channel B east of the kept
corner, between the lanes' header path and the egress strip (figure). The worst path before
repair is now the channel arbiters' request into the bus clock gate's enable, which reads every
bank port's buffer state. We took variant A: it starts 0.63 ns better before repair and keeps
both mouths beside the ingress strip. Variant B ended 0.027 ns better after repair and needed
fewer hold buffers.

.. figure:: xbar_mouths_units.png

   Variant A after detailed placement, by unit (``make unit-picture``): lanes 0 to 3 in blues and
   greens along the west strip and the south strip, crossbar orange, release controller red,
   registers pink, egress purple.

Detailed routing, the ECO stage and sign-off were not run in the trial. They follow in the clean
``make signoff`` of this commit.
