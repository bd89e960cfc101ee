CROWBAR-RSQ floorplan
=====================

The die is 3482 um by 2422 um. Its core, 2741.76 um by 1587.60 um, is an L, because the
north-west third of the core's width and height is the kept corner, which holds no rows,
cells, SRAMs or Metal1 to Metal5 routing, only dummy fill. The pad ring has 22 positions on
each side, and the nine SRAMs stand in three rows along the south arm of the L with their
pins on two channels. The arrangement of the units is described in *CROWBAR-RSQ
specification*, section Floorplan.

Outline
-------

The floorplan script sizes the core from the array and the utilization target and takes the
larger in each direction. The die is then set by the pad ring, and the core is centred in
it. All sizes are in um.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - 1024x64 bank SRAM
     - 784.48 x 336.46
   * - 1024x16 metadata SRAM
     - 236.8 x 336.46
   * - halo round each SRAM
     - 10
   * - south strip (capture and FIFOs of carriers 2 and 3)
     - 60
   * - channel A, between halos
     - 110
   * - channel B, between halos
     - 170
   * - west strip (lanes 0 and 1), at least
     - 100
   * - egress strip, east of rows 1 and 2
     - 120
   * - pad width, narrowest I/O filler
     - 80, 1
   * - clearance from core to pads, at least
     - 50

A bank with its halos takes 804.48 by 356.46, and the metadata SRAM 256.8 by 356.46. In row 3
the SRAMs abut with one halo between neighbours, since no pin or cell lies between them.

*Array.* Rows 1 and 2 hold three banks each between the west strip and the egress strip:
100 + 3 x 804.48 + 120 = 2633.44. Row 3 holds banks 6 and 7 and the metadata SRAM and runs
to the core's east edge. It must lie east of the kept corner, so it fills at most two thirds
of the width. Its SRAMs share their inner halos, the metadata SRAM stands flush with the core's
east edge and bank 6's west halo lies inside the kept corner, which is blocked anyway. That
gives 1.5 x (2 x 784.48 + 236.8 + 2 x 10 + 4 x 0.48) = 2741.52 (four sites cover the
snapping of the corner and the SRAMs). In height the three rows, two channels, the south
strip and the two cell rows above row 3 stack to 60 + 3 x 356.46 + 110 + 170 + 2 x 3.78 =
1416.94. Channel B's mouth must lie below the kept corner, whose south edge is at two thirds of
the height, so
1.5 x (60 + 2 x 356.46 + 110 + 170) + 2 x 3.78 = 1586.94 binds instead (two rows cover the
snapping of the corner's edge). Row 3 stands two cell rows below the core's north edge, so
channel B takes the height that the mouth leaves: 340.32 um between halos east of the corner,
and 175.2 um in the mouth below it.

*Utilization.* The free L is the core less the kept corner (a ninth) and the SRAMs with
their halos (2,385,658 um²). At 52% it must hold the standard cells of the synthesized
netlist, counted without the buffers that ABC adds, since the floorplan step removes them.
The rows set the width, so the height takes any extra area:
H = 9/8 x (A / 0.52 + 2,385,658) / W. The netlist has A = 534,597 um², which gives a height
of 1400.85.

*Pad ring.* The pads are spread evenly along each side, and every gap must take at least
the 1 um filler (see Pad ring below). A side then needs 22 x 81 = 1782 between the corner
cells, and the die 1782 + 2 x (140 + 180) = 2422, with the bond pads and seal ring
(140 from the die edge) and the 180 um pads and corners. The core need not fill the ring,
and the die is the larger of that and the core with 370 at each side (the ring and the
clearance).

.. list-table::
   :header-rows: 1

   * - floor
     - width
     - height
   * - array
     - 2741.52
     - 1586.94
   * - 52% utilization
     - ``-``
     - 1400.85
   * - core, on the site and row grids
     - 2741.76
     - 1587.60
   * - die
     - 3482 (core)
     - 2422 (pad ring)

The core stands at (370.08, 415.80), centred in the die, so 96 um lie between it and the
north and south pads and 50 um between it and the east and west pads. The die is
3482 x 2422 = 8,433,404 um², within the specification's outline goal of 8,457,200 um².
The earlier outline, with a halo on each side of every SRAM in row 3 and channel B at 130 um,
had a core of 2799.36 by 1527.12 um in a die of 3540 by 2422 um (run record *Outline attempts
and the release controller's home*).

At placement the standard cells, with tie cells and repair buffers, take 683,334 um² of
the 1,494,033 um² free L, which is 45.7% (make signoff of 38c6ec4, free L as the floorplan
check takes it, the core less the union of the corner and the SRAMs with their halos). The
array binds in both directions. Row 3 beside the kept corner sets the width, and channel B's
mouth below the corner sets the height. The 52% target would need a free L of 1,314,100 um²,
180,000 um² less than the rows leave, and the floorplan check reports the miss as
``floorplan_utilization``.

Synthesis leaves one tie cell of each kind. The floorplan step splits each into ties of
eight loads, the Liberty fanout limit (712 ties, where one a load gave 5,686). SRAM pins are
taken in order along each SRAM's pin edge, so that a tie serves eight neighbouring pins of
one SRAM, and other loads in name order, so that the bits of a register share a tie.

The registers that drive an SRAM's inputs, the registers that capture its read data and the
ties of its test and mask pins are placed by script along its pin edge, each at its own pin:
two rows of input registers, one row of ties and two rows of capture registers, nearest the
pins first. Left to the placer, bank 6's write data registers had landed in the strip then north of row 3,
their wires ran round the bank, and bank 5's mask pins shared a tie with a register of
another bank 1.5 mm away. The cells are fixed for global placement only, so repair and
legalization may still resize and move them.

Narrow outline
--------------

The outline above is set in width by row 3, which must hold banks 6 and 7 and the metadata
SRAM east of the kept corner, while rows 1 and 2 need only 2633.44 um. The narrow outline
(``make OUTLINE=narrow``) takes the metadata SRAM out of row 3, so that rows 1 and 2 set the
width, and stands it on the east end of row 2, turned a quarter (R270) so that its pins face
west into channel B. The default build still makes the outline above.

*Where the metadata SRAM goes.* Banks 6 and 7 fill 1578.96 um of the 1756.32 um east of the
kept corner, and the 177 um left is narrower than the SRAM (236.8 um). Every other place in
channel B east of the corner lies under the pin edge of bank 6 or 7 and over the back of row 2.
Upright there, the SRAM would face either row 2's back or the pins of bank 7 across a channel,
which needs 10 + 336.46 + 110 = 456.46 um between row 2 and row 3 against the 359.9 um that
channel B has. Turned,
the SRAM is 336.46 um wide and 236.8 um tall and its pin side looks along channel B. The kit's
abstract allows the turn (``SYMMETRY X Y R90``), and the kit's DRC rules, main and extra, give
the turned SRAM the same markers as the upright one. The SRAM ends at bank 5's east edge, so
the egress strip stays whole from the south strip to row 3. Row 3 starts at the kept corner, so
that bank 7 lies over as little of the SRAM as it can, 290 um of the SRAM's 336 um.

*Data flow.* The lanes write one metadata word per fragment through the metadata port, and
the egress reads one per record for its status word. The port's input registers, ties and read
data captures stand in columns beside the pin side, in pin order, the input registers nearest.
The release controller lies west of them in channel B, and the egress strip lies south-east,
past the SRAM's south-east corner.

*Height.* Every pin edge must face at least 110 um of free core, the floorplan check's rule.
Over the SRAM, bank 7's pin edge faces 110 um between the two SRAMs, which is 90 um between
their halos. That gap carries bank 7's port and the wires that pass it: about 145 east-west
wires (bank 6's read data, bank 7's read data from the pins west of the SRAM, bank 7's write
data and the metadata read data) on 214 Metal3 tracks, with Metal5 besides. The stack is then
45 + 2 x 356.46 + 110 + 236.8 + 110 + 336.46 + 10 + 2 x 3.78 = 1568.74 um: the south strip,
rows 1 and 2 with their halos, channel A between halos, the SRAM on row 2's north halo, the gap
to bank 7 with both halos in it, bank 7, its north halo and the clock pad rows. Channel B's
mouth below the corner binds at 1.5 x (45 + 2 x 356.46 + 110 + 170) + 2 x 3.78 = 1564.44 um,
just under it.

The south strip is 45 um. Its cells took 45,700 um² of the base strip's 164,506 um² in the
placement of the make signoff of 38c6ec4, which is 39% of 45 um at the narrow width. At 50 um
the first trial reached 52.2% of the free L, too close to the target.

.. list-table::
   :header-rows: 1

   * - floor
     - width
     - height
   * - array
     - 2634.40 (rows 1 and 2, two sites of snapping)
     - 1568.74 (stack)
   * - core, on the site and row grids
     - 2634.72
     - 1572.48
   * - die
     - 3375 (core)
     - 2422 (pad ring)

The die is 3375 x 2422 = 8,174,250 um², 3.1% less than the base outline's 8,433,404 um². East of
the corner channel B has 339.9 um between halos, 93.1 um above the SRAM, with the release
controller, the registers and the ports of banks 6 and 7 and of the metadata SRAM. Channel B's
mouth has 179.0 um. The egress strip keeps 120.4 um between bank 5's halo and the core's east
edge, and the strip east of bank 7 over the SRAM is 167 um wide.

*Utilization.* The floorplan check takes the free L as the core less the union of the kept
corner and the SRAMs with their halos, since halos overlap the corner and each other (bank 6's
west halo lies in the corner, banks 6 and 7 share a halo, and the turned SRAM stands on row 2's
halo). Counted so, the base outline's placement fills 45.7% of its free L. The run record
*Narrow outline* gives the narrow outline's figure.

*Power.* The SRAM's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run east to west once it is
turned, along the Metal5 stripes instead of across them. The TopMetal1 stripes, one of each net
every 79.8 um, cross them and reach them through Metal4 to TopMetal1 via stacks: 80 on VDD
(``VDD!`` and ``VDDARRAY!``) and 100 on VSS in the first trial's floorplan, none of them over a
Metal5 stripe of the other net.

*Placement.* The detailed placer's improvement step of this OpenROAD takes a turned macro for
an upright one, so the narrow outline legalizes without it (run record *Narrow outline*).

*Pads.* The pad ring spreads its 22 positions over each side as before. On the narrower north
and south sides the pitch is 124 um against 129 um. Every signal pad of the north side still
lies east of the kept corner, and the supply pads at positions 4 to 6 over it, as in the base
outline.

Channels
--------

Channel A carries the write bus, the read data and the ports of six banks. Left to itself,
global placement also spread the release controller's presence bitmap, write decoder and
read multiplexers into it, and the first global route overflowed 1,283 edges there. A soft
placement blockage now covers the middle of channel A over the full length of rows 1 and 2,
leaving a band of 30 um along each pin edge (inside the halos) for the bank ports. Only
global placement honours it, so repair buffers and legalization may still use the middle.
The release controller's control logic then lies in channel B, which has pins on one side
only, between the lane mouths in the west and the egress strip in the east. Channel B is
therefore wider than channel A. At 110 um the global route still overflowed by 69 to 97 edges of one track at
channel B's mouth and east end. At 130 um it routed without overflow, the wire length fell
from 7.3 m to 5.2 m, and the setup slack after the tree rose from -0.30 to +0.05 ns. With
row 3 narrowed by its shared halos, the first global routing pass overflowed at channel B's
west mouth again, and channel B became 170 um. Its mouth sets the core's height, which the
pad-limited die had to spare, so the die did not grow. Signal routing uses Metal2 to
TopMetal2, the limit of the specification.

Row 3 first stood 170 um above row 2, with a strip of 177.5 um between it and the core's
north edge. That strip was joined to channel B only through the two 10 um halo gaps of the
row and over the SRAMs, yet global placement put a third of the release controller and most
of the registers there (159,000 um² of cells in release 1.0). Nets between the strip and
channel B were routed at up to four times their placed length, and the ECO's fanout buffers
on them took setup to -1.589 ns. Row 3 was then moved to the north edge, and all that logic
lies in channel B. At global route, before the clock balance, setup read +0.048 ns against
-1.335 ns and the wire 4.58 m against 5.12 m, with no overflow (run record *Row 3 at the
north edge*). The nets of the nine north pads must now pass row 3, either over it on
TopMetal1, the only upright layer left over the SRAMs, or through the halo gaps between its
SRAMs, and the ``clk`` root buffer stands below row 3 under its pad. Global routing took the
``clk`` pad's net through the gap between banks 6 and 7, about 990 um in all.

An input pad's core side reads about 0.155 ns of slew at slow with no load and 1.9 ps more for
each fF, and the clock-path limit is 0.2 ns. With row 3 at the north edge, the ``clk`` and
``spi_sclk`` pads' nets ran about 470 um to the first row below it, and their core sides read
0.294 and 0.333 ns at sign-off (run record *make signoff with the clock balanced on the
extraction*). Row 3 now stands two cell rows lower, and those two rows are kept only under
these two pads, 60 um beyond them on each side so that their rails cross a TopMetal1 stripe.
A soft placement blockage keeps global placement out of them, and the tree step puts each
pad's buffers there, about 100 um from the pad's pin, like the carrier pads' buffers on the
west and south sides. Channel B loses 7.56 um of its 347.88. In the make signoff of 995fc85
both pads' core sides read 0.189 ns at slow (run record *Clock pad rows and test clock mux
buffers*).

With row 3 at the north edge, global placement put both channels' bus registers and the four
lanes' word registers at the middle of channel B, above row 2, since that is the centre of the
eight bank ports. Channel A's write bus then crossed banks 4 and 5 on TopMetal1 and Metal5,
and the ECO's buffers on it could not be routed there. Each channel's bus registers are now
placed by script in eight rows at the channel's west end, beside the ingress strip, and are
freed after global placement. The lanes' core sides then fill the west strip between the two
mouths, the release controller gathers in channel B east of the kept corner, and no bus bit
crosses a bank at global route. Setup at global route read +0.060 ns against -1.444 ns, with
4.57 m of wire against 4.75 m (run record *Crossbar bus registers at the channel mouths*).

Signal routing is kept off Metal4 over every SRAM but a 20 um band at its pin edge, by a
routing blockage that the global route step adds. The SRAMs leave Metal4 tracks between their
upright supply pins, and the nets that crossed bank 7 there, when a strip lay north of row 3,
stalled detailed routing on shorts with those pins (run record *Release 1.0 attempt*).
With the blockage, the remaining violations lay on TopMetal1 and Metal5 beside bank 7, and
the router cleared them.

Over an SRAM, TopMetal1 is the only upright layer left for signals. Its tracks are 2.28 um
apart, while a wire is 1.64 um wide and needs 1.64 um of space, so only every other track can
carry one. Global routing therefore counts half of TopMetal1's tracks. Counting nearly all of
them, it sent the crossbar's write bus over row 2 on TopMetal1, and detailed routing held at
577 violations there; at half it routed in 29 minutes without one (run record *make signoff
with row 3 at the north edge*).

SRAM placement
--------------

The macro script finds the SRAMs by master name and takes each bank's number from its path
(``u_core.g_bank[N].u_bank_port.u_sram.u_macro``). Rows 1 and 2 end at the egress strip, and
their bank columns are one bank pitch (804.48, a multiple of the 0.48 site width) apart. Row
3 is placed from the core's east edge, with the metadata SRAM outermost and then banks 7
and 6, two cell rows below the core's north edge.

.. list-table::
   :header-rows: 1

   * - row
     - SRAMs, west to east
     - orientation
     - pins face
   * - 1
     - banks 0, 1, 2
     - MX
     - channel A, above
   * - 2
     - banks 3, 4, 5
     - R0
     - channel A, below
   * - 3
     - banks 6, 7, metadata SRAM
     - R0
     - channel B, below

The pins lie on the bottom edge of the master. Each SRAM's x is a multiple of 0.48 um, and
its pin edge lies on a multiple of 0.42 um, the Metal3 track pitch, so row 1 is placed from
its top edge. Every SRAM gets a hard placement blockage over its halo, and the rows are cut
round the halos. The script stops with an error if row 3 reaches into the kept corner, if
channel B is narrower than 170 um, if its mouth reaches above the corner's south edge, or if
rows 1 and 2 leave less than the west strip.

Kept corner
-----------

The corner runs from the core's west edge to one third of the width, rounded up to a site,
and from two thirds of the height to the core's north edge. Its south edge is put 0.5 um
above the row edge below two thirds of the height, so that the Metal1 rail on that row edge,
which feeds the row beneath, stays clear of the corner's Metal1 obstruction. On the edge
itself pdngen cuts the rail, and the cells under it lose VSS. The rows in the corner are cut
back to its east edge, a hard placement blockage covers it, and routing obstructions cover
it on Metal1 to Metal5. The Metal5 stripes of the
power grid stop at that obstruction, and the TopMetal1 and TopMetal2 mesh crosses it.

The GDS is filled over the corner like the rest of the die, with the kit's metal fill on
Metal1 to TopMetal2 and our own Activ and GatPoly fill. The kit's fill places its squares on one
grid per gap, so most narrow gaps between routes get none. Our own Metal2 fill therefore adds
1 um squares at the 0.42 um fill space in every gap of Metal2 that it leaves, after one window
over bank 5 and the egress strip held 24.976% of Metal2 against 25% (M2Fil.h, run record *make
signoff with the clock pad rows*). The kit's density rules for 800 um
windows (AFil.g2, M1Fil.h to M5Fil.h) have no waiver, and without fill the windows that take
in the corner fall below their 25% minimum. Fill is neither a cell nor routing, so the corner
still meets the requirement. The next revision removes the fill in the corner when it places
the monitor there, and the monitor's layout must then bring these windows to their minimum
density on its own or with fill around it.

Pad ring
--------

The pad list below is the data that the pad script places. Positions count from the south on
the west and east sides and from the west on the north and south sides. No-connect positions
hold I/O filler only.

.. csv-table::
   :file: ../flow/pads.tsv
   :delim: tab
   :header-rows: 1

North and south pads stand on a 129 um pitch, east and west pads on an 81 um pitch. Abutted
to another pad, the kit's VDD and IOVDD pads break Cnt.b at the common edge (seen with the
kit's DRC deck on a row of abutted pads, and clean with a 1 um filler in every gap). Even
spreading leaves at least 1 um in every gap, and the fillers close all gaps.

The 16 mA output pad drives the 10 pF board load in 4.2 ns (rise) at the slow corner, within
the Liberty tables, which reach 15 pF. The 30 mA pad is no faster at that load (4.1 ns), so
every output, ``spi_miso`` and ``irq`` included, uses the 16 mA pad (the 4 mA pad takes 8.6 ns
into 10 pF).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - TopMetal1, TopMetal2
     - core ring, joined to the pads' supply rails
     - 10, 5 apart
     - ``-``
   * - TopMetal2
     - horizontal stripes
     - 5
     - 80
   * - TopMetal1
     - vertical stripes
     - 5
     - 79.8
   * - Metal5
     - horizontal stripes over the core and the SRAMs
     - 2.4
     - 60.48 per net, the nets alternating every 30.24
   * - Metal1
     - follow-pins on every row edge
     - 0.44
     - ``-``

The rings stand 5 um apart, the space that the kit's recommended rule TM2.bR asks for beside
a TopMetal2 line wider than 5 um over a run of more than 50 um. Metal1 joins TopMetal1 by via
stacks, and Metal5 joins TopMetal1. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4 and take vias from every Metal5 stripe
that crosses them. The stripes of each net stand 60.48 um (16 rows) apart, centred in a row,
and the two nets alternate every eight rows. On banks 3 to 5 the short ``VDD!`` pins along the
pin edge (38.8 um long) lie between two VDD stripes and reach the grid only through the macro's
own ``VDD!`` net. A wider stripe, or one over a Metal1 rail of the other net, blocks the via
stacks on that rail, and pdngen then stops with PDN-0179.

Floorplan check
---------------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed database and
exits non-zero on any failure. A rule whose key stands in ``signoff/pending`` is printed as
pending.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``floorplan_utilization``
     - standard cells fill at least 52% of the free L
   * - ``corner_size``
     - the kept corner covers at least a third of the core's width and height
   * - ``corner_rows``, ``corner_instances``, ``corner_metal``
     - no row, cell, SRAM or Metal1 to Metal5 shape overlaps the corner
   * - ``corner_placement_blockage``, ``corner_routing_blockage``
     - a hard placement blockage and obstructions on Metal1 to Metal5 cover the corner
   * - ``pad_sides``
     - every pad of the list is on its side (the die edge nearest to it), in its order and of
       its cell, and no pad is missing from the list
   * - ``macro_orientation``
     - banks 0 to 2 are MX, banks 3 to 7 R0 and the metadata SRAM R0 (R270 in the narrow
       outline), and every pin edge faces at least 110 um of free core
   * - ``routing_layer_settings``, ``routing_layer_use``
     - the flow routes signals from Metal2 to at most the specification's top layer, and no
       wire lies above that layer
   * - ``scan_chains``
     - 16 chains from the ``rxN_data`` pads to the ``eg_data`` output flops hold every scan
       flop, or the line says that the chains are not stitched yet

The check was seen to fail on a database with one cell moved into the kept corner
(``corner_instances``).
