CROWBAR-RSQ layout and reset checks
===================================

The layout of ``crowbar_rsq`` keeps the north-west corner of its core free for a later
monitor, draws its core supply current through six VDD and six VSS pads, and must leave
``rst_n`` with its control outputs defined. Checks of our own hold these rules where
sign-off does not. They cover the kept corner on the final database and on the GDS, DC
current density in the supply grid and at the supply pads, the kit's recommended TopMetal2
space beside wide lines, a four-state reset simulation of
the synthesized netlist, the pad list and bond diagram against the placed pad ring, the
clock trees' skew and slew, and the case analysis behind the functional mode's scan-input
bound. Each check exits non-zero on a miss and on any input that it cannot read, and each has a selftest
target that feeds it a bad input and expects the failure. A rule whose key stands in
``signoff/pending`` is printed as pending and does not fail, except in the pad checks, which
do not read it.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - default
   * - ``kept-corner``, ``kept-corner-selftest``
     - ``ODB``
     - ``build/crowbar_rsq/results/6_final.odb``
   * - ``kept-corner-gds``, ``kept-corner-gds-selftest``
     - ``GDS``, ``ODB``
     - ``build/crowbar_rsq/results/6_final.gds`` and the final database
   * - ``current-density``, ``current-density-selftest``
     - ``IR_DIR``, ``ODB``
     - ``build/signoff/crowbar_rsq/ir`` and the final database
   * - ``drc-recommended``, ``drc-recommended-selftest``
     - ``GDS``
     - ``build/crowbar_rsq/results/6_final.gds``
   * - ``reset-sim``, ``reset-selftest``
     - ``RESET_NETLIST``
     - ``build/crowbar_rsq/results/1_2_yosys.v``
   * - ``pad-list``, ``bond-diagram``, ``pads-selftest``
     - ``ODB``, ``PAD_RUN``
     - the final database, which the page calls the flow's final database
   * - ``clock-report``, ``clock-report-selftest``
     - ``CLOCK_DB``, ``CLOCK_SPEF_DIR``
     - the final database and sign-off's SPEF files
   * - ``scan-case``, ``scan-case-selftest``
     - ``SCAN_CASE_DB``
     - the final database

Kept corner
-----------

The corner is the box that the flow's ``kept_corner`` procedure computes, as described in
*CROWBAR-RSQ floorplan*, section Kept corner. ``make kept-corner`` runs
``scripts/check_kept_corner.tcl`` on the database and writes the box to
``build/checks/kept_corner.box`` for the layout check. A shape counts when its area meets the
inside of the box, so a shape that only touches an edge does not.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``kept_corner_rows``
     - no row overlaps the corner
   * - ``kept_corner_instances``
     - no instance of any kind overlaps it (cells, SRAMs, filler cells, taps)
   * - ``kept_corner_signal_wires``
     - no signal wire on Metal1 to Metal5, and no signal via with a shape on Metal1 to Metal5
       or Via1 to Via4
   * - ``kept_corner_supply_wires``
     - the same for the supply nets' special wires and vias
   * - ``kept_corner_pins``
     - no block pin shape on Metal1 to Metal5
   * - ``kept_corner_obstructions``
     - no obstruction besides the corner's own routing blockages, one per layer on exactly the
       corner's box

A via is judged by its own shapes and not by its bounding box. The via stacks on the Metal1
rail below the corner's south edge reach 0.13 um into the corner with the TopMetal1 enclosure
of their TopVia1, while their Metal5 pad stays below the edge.

Dummy fill may cover the corner (see *CROWBAR-RSQ floorplan*, section Kept corner), so it is
no rule. The database's fill shapes on Metal1 to Metal5 in the corner are counted on a line
of their own, ``INFO kept_corner_fill``. The flow adds its fill to the GDS only, so the final
database holds none.

``make kept-corner-gds`` takes the box from the database and runs
``scripts/check_kept_corner_gds.py`` on the GDS, which carries the kit's seal ring, the kit's
metal fill and the project's Activ, GatPoly and Metal2 gap fill, in the corner as everywhere else. The
layer numbers and purposes come from the kit's layer properties (``sg13g2.lyp``). A shape on
the kit's fill purpose (``filler``, datatype 22) is fill, whatever its size or cell, and every
other shape is not.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``kept_corner_gds_metal``
     - no shape of Metal1 to Metal5, Via1 to Via4 or TopVia1 in the corner other than fill
   * - ``kept_corner_gds_devices``
     - no shape of Activ or GatPoly in the corner other than fill

Each key is followed by an ``INFO`` line (``kept_corner_gds_metal_fill``,
``kept_corner_gds_devices_fill``) with the number of fill shapes in the corner on each layer
and the share of the corner that they cover. Texts are left out. Every other purpose counts,
nofill markers too, because a marker in the corner would keep the fill out and break the
density windows. A boundary shape on exactly the corner's box is taken as the corner's routing
blockage. Before it counts, the check requires the top cell to cover the core and each counted
layer to have a drawing shape in the core, so that a shifted layout or a wrong layer number
cannot pass.

``make kept-corner-selftest`` first writes a copy of the database with a Metal3 fill shape in
the corner, on which the check must pass and count the shape. A second copy adds a row, a
moved cell, a signal wire with a Via2 on a new net, a Metal5 to TopMetal1 via of VDD, a Metal4
block pin and a Metal2 obstruction in the corner, and every key must fail on it. ``make
kept-corner-gds-selftest`` adds Metal3, Activ and GatPoly fill squares (datatype 22) to one
copy of the GDS and a Metal3 wire, a Via2 cut and a GatPoly square (datatype 0) to another.
The check must pass the first copy and fail both keys on the second. Since both copies keep
the layout's own fill, the first must count exactly one more metal fill shape and two more
Activ and GatPoly fill shapes than the second.

Current density
---------------

Sign-off's ir check writes ``VDD.current.csv`` and ``VSS.current.csv`` into its ``ir``
folder, with one row for each resistor of the solver's grid, a wire segment or a via between
two nodes, and its current in amperes. The ir check needs extracted parasitics for the power
figure, so the files exist only for a routed database. ``make current-density`` runs
``scripts/check_current_density.py`` in OpenROAD's Python on those files and on the database
that sign-off analysed.

The limits are the DCCURRENTDENSITY AVERAGE values of the platform's technology LEF, in mA
per um of width on the metals and in mA per cut on the via layers. A limit in any other form
stops the check. Widths and cuts come from the database:

- A segment along a wire takes, for each part of its length, the widest shape of the net
  under it (special wire, via enclosure, block pin, or pin of a pad, SRAM or cell), and the
  narrowest of these along the segment.
- The solver joins a cell's pin node to the grid at a slant. Such a joint takes the widest
  shape that holds either of its ends.
- Where a segment runs into a pad's pin and the lower metals have no shape, that part takes
  the width of the pad's pin on the layer.
- A via takes the cut count of the nearest via of the net on that cut layer within 2 um,
  since the solver's via nodes lie up to about a micron outside the via.

A segment under which no shape is found is judged at the layer's minimum width, a via with
none at one cut, and the report line gives their number and the first of them.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``current_density_LAYER``
     - the worst ratio of current to limit on the layer, over both nets, is at most 1
   * - ``current_density_PAD``
     - at each core supply pad that sign-off feeds, every segment that leaves the square of
       30 um around the pad's source points is within its layer's limit, and some current
       leaves it

Sign-off feeds each rail at the points of ``signoff/crowbar_rsq.sources.toml``, on the pad
straps beside the pads, so the solver puts no current into a pad's own metal. By Kirchhoff's
law, the current that leaves a square around a source point is the current that the pad
delivers, and it flows in the strap that crosses the square's edge, whose width the pad's own
metal matches. A source point is assigned to the nearest pad of the net's supply pad cell
(``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``) within 40 um. A supply pad with no source point
(``u_pad_vss_0``, which lies beyond the core ring's west side) is named in a note and not
judged, since sign-off gives it no current. The pad lines also give each pad's current, and
their sum is the rail's current.

``make current-density-selftest`` makes copies of the current files in ``IR_DIR``. With
every current 200 times larger, at least one metal layer and one pad must fail, and with one
line cut short the check must stop.

TopMetal2 space beside wide lines
---------------------------------

The kit's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um where
the two run side by side for more than 50 um. It is one of the kit's recommended rules, which
sign-off's DRC deck does not run. The kit's own coding of the rule checks each line against
the wide parts of the layer with shielding on, and a line's own drawn shape then hides every
neighbour. It finds nothing even between two 10 um lines 4 um apart, so ``make
drc-recommended`` measures the rule in ``scripts/check_drc_recommended.py`` with shielding off.

The check reads the merged TopMetal2 drawing shapes of the GDS, pads included, and takes the
parts that survive a shrink and regrowth by 2.5 um as the wide lines. Every edge within 5 um
of a wide line, with a projection of more than 50 um, is a marker, and a gap found from both
sides is counted once. Fill (datatype 22) is not drawing and is left out, as in the kit's
deck. The other recommended rules of the kit (bond pads, MIM capacitors and the npn
substrate tie) are not run.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``drc_recommended_TM2.bR``
     - no TopMetal2 edge within 5 um of a line wider than 5 um over a run of more than 50 um

``make drc-recommended-selftest`` writes three small layouts with a 100 um line beside a
2 um line. A 10 um line 4.99 um from it must fail, and the same line 5 um from it must pass,
as must a 5 um line 4 um from it, since that line is not wider than 5 um.

Reset simulation
----------------

``make reset-sim`` simulates the synthesized netlist in Icarus with the kit's cell, pad and
SRAM models, so that every flop starts unknown. The clocks run from the start, with ``clk``
at 100 MHz and the four carrier clocks 1% faster at different phases. ``test_mode``,
``scan_en`` and the carriers' valid inputs are 0, ``spi_cs_n`` and ``eg_ready`` are 1, and
``spi_sclk`` stays low. After 20 ``clk`` cycles ``rst_n`` goes low for 100 ns, the minimum of
*CROWBAR-RSQ interface*, section Resets, starting 3.7 ns after a ``clk`` edge. For the 2,000
``clk`` cycles from its rise the outputs must follow these rules:

.. list-table::
   :header-rows: 1

   * - output
     - rule
     - reason
   * - ``eg_valid``
     - 0
     - the egress is idle and no fragment arrives
   * - ``irq``
     - 0
     - ``IRQ_ENABLE`` resets to 0
   * - ``spi_miso``
     - 0
     - 0 outside read data, and no frame is sent
   * - ``eg_clk``
     - never unknown, rises in every cycle
     - ``clk`` inverted and delayed
   * - ``eg_data``
     - not judged
     - qualified by ``eg_valid``, and the bench prints its unknown bits at the end

Each output is checked whenever it changes, so a value held from the start of the window is
seen at that start. The bench also prints the outputs just before ``rst_n`` falls, which
shows that it starts from an unknown state. A run-time copy of the kit's cell models gives
every flop output 0.1 ns, as in the scan shift simulation, because the clock muxes and clock
gates would otherwise let a flop take its neighbour's new value on the same edge.

``make reset-selftest`` ties the reset pin of the flop that drives ``spi_miso``
(``core_spi_miso_reg``, set by ``RESET_CUT_FLOP``) high in a copy of the netlist. ``spi_sclk``
does not run outside a frame, so that flop keeps its unknown value and the simulation must
fail.

The bench sees the pins only. A flop without a working reset whose value reaches no output
within the window, or reaches one only through traffic or a register write, is not found.

Pad list and bond diagram
-------------------------

``make pad-list`` runs ``scripts/pad_list.py`` in OpenROAD's Python on the flow's pad list
(``flow/pads.tsv``) and the database, and writes *CROWBAR-RSQ pad list* only when every key
passes. ``PAD_RUN`` names the run in the page. A pad's side is the die edge nearest to the
centre of its cell, and its place along the side is that centre's x on the north and south
sides and its y on the east and west sides. The list must give each side exactly the
positions 0 to 21, each instance once, in lines of four fields, and anything else stops the
script.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``pad_instances``
     - every listed pad is placed, and every placed pad cell is listed
   * - ``pad_cells``
     - every placed pad has its listed cell
   * - ``pad_sides``
     - every placed pad is on its listed side
   * - ``pad_order_SIDE``
     - along the side, the placed pads follow the list's positions
   * - ``pad_slots_SIDE``
     - the side's pads lie on one pitch within 1 um, and the middle between positions 10 and
       11 lies within a quarter pitch of the middle of the side, so that moved no-connect
       positions are found
   * - ``bond_pads``
     - every pad has its bond pad (``IO_BOND_`` and the pad's name)
   * - ``pad_signals``
     - an input pad's ``pad`` pin is on an input port and an output pad's on an output port,
       with its bond pad on the same net. A supply pad's bond pad is on its own supply.
   * - ``pad_supplies``
     - the ``vdd``, ``vss``, ``iovdd`` and ``iovss`` pins of every pad and of the four corner
       cells are on VDD, VSS, IOVDD and IOVSS

``make bond-diagram`` runs ``scripts/bond_diagram.py`` in Python with the klayout module on
the bond pad centres that the pad list writes, with the package assumed in *CROWBAR-RSQ pad
list*, section Package. It prints the longest wire and draws the diagram only when both keys
pass.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``bond_order``
     - counter-clockwise round the die's edge from its north-west corner, the bonded pins rise
   * - ``bond_crossings``
     - no two straight wires from bond pad centre to bond point meet, touching included

``make pads-selftest`` runs the pad list on the flow's own list, which must pass, and then on
six copies with one fault each. Each must fail on its key and write no page:

- two pads of the west side swapped (``pad_order_west``),
- ``u_pad_irq`` given the 4 mA output cell (``pad_cells``),
- ``u_pad_spi_miso`` and ``u_pad_eg_data_0`` swapped between the north and east sides
  (``pad_sides``),
- ``u_pad_eg_ready`` renamed (``pad_instances``),
- the west side's no-connect positions moved from its north end to its south end
  (``pad_slots_west``),
- a line cut short, which stops the script.

The bond diagram must then fail both keys on a pin list in which pins 10 and 11 exchange
their pads. On the final database of the make signoff run every fault failed as required.

Clock trees
-----------

``make clock-report`` times the final database once for each mode (``func``, ``shift``) and
corner, with that corner's SPEF from sign-off, and writes ``build/clock/CORNER.txt`` (func) and
``build/clock/shift_CORNER.txt``. Each report gives the insertion delay and skew of every
clock's registers, of the SRAM clock pins, of the capture registers of each carrier port and of
the egress output registers, the delay of the ``eg_clk`` delay line and the forwarded clock's
latency at its pin.

It then reads the slew at every pin of every clock tree against the clock-path limit that the
mode's constraints state with ``set_max_transition -clock_path`` (0.2 ns). The walk starts at
each clock's input port and follows every net through pads, buffers, inverters, muxes, clock
gates and the delay line, and stops at register and SRAM clock pins. A pad's board-side pin is
left out, since it drives the board's load. The report fails when a section cannot be measured,
when the constraints state no clock-path limit, or when any pin is over it, and lists the ten
worst. ``make clock-report-selftest`` runs it once without constraints and once with a limit of
10 ps, and both runs must fail.

Scan inputs in the functional mode
----------------------------------

Each chain's first scan input shares its net with a carrier data pad, so the functional
constraints bound the paths from the carrier pads to the scan inputs by the shift period
instead of the lane crossings' 8 ns. That holds only if no scan flop can select its scan input
in that mode. ``make scan-case`` reads the final database with the functional constraints and
requires the logic value of the scan enable of every flop with a scan input to be 0 under their
case analysis (``scan_en`` and ``test_mode`` at 0). ``make scan-case-selftest`` frees
``scan_en`` again, and the check must then fail on every flop.
