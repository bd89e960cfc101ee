CROWBAR-RSQ integration notes
=============================

CROWBAR-RSQ is delivered as one die, ``crowbar_rsq``, in IHP SG13G2. The die is 3482 um by
2422 um. Its pad ring has 22 positions a side, which hold 80 pads and 8 no-connect positions,
and it is bonded into an 88-lead QFN. The core, 2741.76 um by 1587.60 um, is an L, because its
north-west third is kept for a monitor of the next revision. Four carrier modems feed the chip
on 4-bit source-synchronous ports, the payloads leave in sequence order on a 16-bit egress
port with a forwarded clock, and the host reaches the registers over SPI. The pins, formats
and registers are defined in *CROWBAR-RSQ interface*, and the delivered views in
*CROWBAR-RSQ hand-off*.

Status
------

Release 1.4 (commit 5e9fde2) is signed off. ``make signoff`` of 5e9fde2 built its layout from
an empty build folder in a fresh clone and ran the sign-off run and the project's checks:
SIGNOFF PASS, and every project check passed. Its one change from release 1.3 is the
space between the VDD and VSS core rings (5 um, for the kit's recommended rule TM2.bR on
TopMetal2). After placement and after the clock tree every instance stands at the place, in the
orientation and of the master that it has in release 1.3's layout built again from afa26dc,
while the routes and the ECO's repairs differ. Each item below gives the specification's figure
and, where one exists, a measured figure with the run that made it. These runs are named:

.. list-table::
   :header-rows: 1

   * - run
     - run record
     - layout
   * - release 1.4
     - *Release 1.4*
     - present outline with release 1.3's RTL and the core rings 5 um apart, every stage from an
       empty build folder at 5e9fde2, the whole sign-off run and the project's checks, and the
       hand-off views read back with other tools
   * - release 1.3
     - *Release 1.3*
     - present outline with release 1.3's RTL, every stage from an empty build folder at
       ff1c288, the final stage, the GDS, the whole sign-off run and the project's checks again at
       58f4006, and the hand-off views read back with other tools
   * - release 1.2
     - *Release 1.2*
     - present outline with release 1.2's RTL, every stage from an empty build folder at
       a9691c8, the whole sign-off run and the project's checks at 3a75926, and the hand-off
       views read back with other tools
   * - release 1.1
     - *Release 1.1*
     - present outline, every stage from an empty build folder at 775d388, the whole sign-off
       run, ``signoff run --release``, the kit's extra DRC rules, the project's checks, and the
       hand-off views read back with other tools; every database the same as in the sign-off of
       38c6ec4
   * - latest sign-off before the release
     - *make signoff of 38c6ec4 from an empty build folder*
     - present outline, every stage from an empty build folder at 38c6ec4, the whole sign-off
       run, the project's checks, and the hand-off views read back with other tools; every
       database but the global route's the same as in the sign-offs of d2da2eb and b1b12ad
   * - sign-off of d2da2eb
     - *make signoff of d2da2eb from an empty build folder*
     - present outline, every stage from an empty build folder at d2da2eb, at 8 and at 4
       threads, the whole sign-off run, the project's checks, and the hand-off views read back
   * - sign-off of b1b12ad
     - *make signoff of the ECO's short-net balance*
     - present outline, a fresh clone of 995fc85 through placement, the tree step to detailed
       routing at 890e624, the final stage at b1b12ad, the whole sign-off run, the project's
       checks, and the hand-off views read back with other tools
   * - sign-off with the clock pad rows
     - *make signoff with the clock pad rows*
     - present outline with the clock pad rows, a fresh clone of 995fc85 through detailed
       routing, the final stage and the whole sign-off run at 43645b4, and the project's checks
   * - previous sign-off
     - *make signoff with the clock balanced on the extraction*
     - present outline before the clock pad rows, a fresh clone of 45e9e9a through detailed
       routing, the final stage and the whole sign-off run at d468c2a, the project's checks, and
       the hand-off views read back with other tools
   * - release 1.0
     - *Release 1.0*
     - present outline (die 3482 um by 2422 um), commit 094dbab from a fresh clone, whole
       sign-off run, the project's checks, and the hand-off views read back with other tools
   * - closure sign-off
     - *make signoff of the closure changes*
     - present outline, commits 333b76a resumed at 2f49d94, whole sign-off run and the
       project's checks
   * - earlier sign-off
     - *make signoff from a clean checkout*
     - earlier outline (die 3540 um by 2422 um), whole sign-off run and the project's checks
   * - corner fill
     - *Fill over the kept corner*
     - layout of earlier sign-off refilled, DRC and kept-corner checks only

The last two runs are on the earlier outline. Their figures are kept only where the later
runs did not measure the same thing, and are marked so.

Release 1.4's sign-off ended SIGNOFF PASS with 29 checks passed: setup, hold in both modes at
every corner, slew and capacitance, clocks, DRC, LVS, antennas, equivalence, crossings and the IR
drop, and the die area of 8,433,404 um² meets its goal. The project's clock report, floorplan,
scan, kept corner, current density, TopMetal2 space and reset checks passed too. Release 1.0
ended SIGNOFF FAIL with 26 checks passed.

The core clock reaches 100 MHz at the slow corner with OCV: setup is met by 0.324 ns, on bank
1's ``read_valid`` into the enable of an egress clock gate, and by 0.455 ns on the ``irq``
output, whose path from register to pin is held to one period. Hold is met by 0.102 ns at fast
in the functional mode and by 0.073 ns at fast in the shift mode. In release 1.0 setup missed
by 1.589 ns.

The hand-off views were built from release 1.4's layout and read back. OpenSTA on the
netlist, SPEF and SDC views gave sign-off's worst setup and hold slack of every mode and corner,
and the LEF, the timing models and the GDS read back clean. The supply netlist was not read
back.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - notes
   * - ``clk``
     - 77
     - 100 MHz, 25 MHz in scan shift
     - core clock
   * - ``rx0_clk`` to ``rx3_clk``
     - 19, 12, 27, 35
     - 100 MHz, up to 1% faster than ``clk``
     - forwarded by each modem with its data, asynchronous to ``clk`` and to each other
   * - ``spi_sclk``
     - 76
     - 25 MHz at most
     - runs only while ``spi_cs_n`` is low
   * - ``eg_clk`` (output)
     - 55
     - as ``clk``
     - ``clk`` inverted and delayed

A carrier clock may stop once it has sampled ``rxN_valid`` low on two rising edges after a
fragment's last nibble. A lane whose clock is stopped when ``rst_n`` rises stays in reset
until the clock runs, and a fragment whose nibbles stop for 32 core cycles is abandoned.

``eg_clk`` is ``clk`` inverted and delayed by a short delay line (an inverter and two delay
cells), and it leaves through the same 16 mA pad type as ``eg_data`` and ``eg_valid``. The
receiver samples on its rising edge, which therefore comes near the middle of the ``clk``
period after the data change. The window is specified at the chip's pins, so the board traces
of ``eg_clk``, ``eg_data`` and ``eg_valid`` must be matched in length. ``eg_clk`` runs whenever
``clk`` runs, in reset and in scan shift too.

The egress budget assumes a 50% duty cycle on ``clk``. Each percent by which the high phase
falls short moves the ``eg_clk`` edge 0.1 ns earlier and takes 0.1 ns off setup.

The ``clk`` tree is built by script (*CROWBAR-RSQ specification*, section Clock tree). In release
1.4's sign-off it reached the registers and SRAM clock pins in 3.637 to 3.812 ns at slow, a skew of
0.175 ns against the 0.3 ns aimed at (0.183 ns in release 1.3), and no pin of the tree was over
0.2 ns of slew at any corner in either mode (worst 0.197 ns at slow). Every port skew and the clock
slew at typical pass sign-off's clocks check. Release 1.0 read 1.034 ns of skew and 109 pins over.

Timing at the pins
~~~~~~~~~~~~~~~~~~

Every output drives 10 pF. The estimated margins are the specification's hand estimates at
the slow corner.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - specification
     - estimated margin
     - measured
   * - ``rxN_data``, ``rxN_valid``
     - rising edge of the lane's own ``rxN_clk``
     - input delay 4.5 ns max, 1.0 ns min
     - about 5 ns setup, and hold limits the carrier clock's insertion delay to about 0.8 ns
     - setup +0.531 ns at slow on ``rx1_data[2]`` and hold +1.549 ns at fast on
       ``rx2_data[2]`` in release 1.4's sign-off (its timing tables)
   * - ``eg_data``, ``eg_valid``
     - rising edge of ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - 1.1 ns setup and 2.5 ns hold (0.9 ns and 3.3 ns at fast)
     - setup +1.509 ns at slow and +1.050 ns at fast, hold +1.344 ns at slow and +2.597 ns at
       fast in release 1.4's sign-off (its timing tables); setup +1.017 ns at slow and +0.874 ns
       at fast, hold +1.894 ns at slow and +2.800 ns at fast in release 1.2
   * - ``spi_mosi``, ``spi_cs_n``
     - rising edge of ``spi_sclk``
     - input delay 16 ns max, 0 ns min
     - \-
     - not reported on their own
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - output delay 16 ns max, 0 ns min
     - about 17 ns
     - not reported on its own

The egress figures come from an OpenSTA session on the release 1.0 database with sign-off's
views and SPEF, limited to the egress ports. The worst setup endpoint is ``eg_data[10]`` at
both corners, the worst hold endpoint ``eg_data[0]`` at both. The clock report of release 1.0
gives the ``eg_clk`` delay line 1.498 ns at slow and 0.634 ns at fast.

Egress flow control
-------------------

``eg_ready`` is level-sensitive and asynchronous, so it may come from the receiver's own clock
domain. It enters through a two-flop synchronizer on ``clk``. After it falls, at most 12 more
words are sent, which is the specification's limit. Sending resumes after it rises, with no
word lost or repeated, and ``eg_valid`` may go low between any two words.

By design at most three words follow the fall, because the synchronizer output falls at the
second or third ``clk`` edge and the output flops take no new word from the next edge on. The
bench measured 2 words (``FIGURE ready_stop_words``, sign-off's bench in release 1.0). The
receiver must still take the 12 words of the specification's limit, since that is the figure
that verification holds.

Resets
------

In functional operation ``test_mode`` and ``scan_en`` are held low. The minimum lengths are
the specification's (*CROWBAR-RSQ interface*, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 100 ns, with ``spi_cs_n`` high when it rises
     - every flop asserted asynchronously, pointer unset, lanes hunting, ``eg_valid`` low
   * - ``CONTROL`` lane bit set
     - 16 core cycles
     - that lane drops its partial fragment and counts as silent, the other lanes go on
   * - ``spi_cs_n`` high
     - 80 ns between frames
     - SPI shift register and bit counter cleared

Each free-running clock domain leaves reset through its own two-stage synchronizer. The first
SPI frame after ``rst_n`` rises is taken. A lane bit set and cleared over SPI lasts at least one
frame (1.28 us), far above its minimum.

The four-state reset simulation of the synthesized netlist, with ``rst_n`` low for exactly
100 ns, passed in release 1.0. Its rules are given in *CROWBAR-RSQ layout and reset
checks*, section Reset simulation.

SPI
---

The SPI port runs in mode 0 at up to 25 MHz, most significant bit first, with one 32-bit frame
per low period of ``spi_cs_n``. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``.
``spi_miso`` is launched on the rising edge before the one at which the host samples it, so
each bit is valid for a whole period after the chip's clock-to-output delay, and the board and
host may take up to 16 ns of that period. ``spi_miso`` and ``irq`` use the 16 mA pad. ``irq`` is
a level, active high, and asynchronous to the host.

The frame format, the register map, the reset values and the clear rules are given in
*CROWBAR-RSQ interface*, section SPI and registers. A read of ``ID`` (address 0x00), which
returns 0x5253, checks the link after reset.

Supplies
--------

The pad ring is one supply domain. VDD is the 1.2 V core supply and IOVDD the 3.3 V IO supply,
with VSS and IOVSS as their grounds, and every pad joins the four ring nets by abutment. Signal
pads take their drivers and receivers from IOVDD and IOVSS. The ring holds 6 VDD, 6 VSS, 8 IOVDD
and 8 IOVSS pads.

Each entry below gives the position along the side and, in parentheses, the package pin.
Positions count from the south on the west and east sides and from the west on the north and
south sides.

.. list-table::
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - pads
   * - west
     - 7 (15), 17 (5)
     - 0 (22), 14 (8)
     - 15 (7)
     - 16 (6)
     - 6
   * - north
     - 4 (84), 17 (71)
     - 5 (83)
     - 6 (82), 19 (69), 21 (67)
     - 7 (81), 18 (70), 20 (68)
     - 9
   * - east
     - \-
     - \-
     - 5 (50), 16 (61)
     - 11 (56)
     - 3
   * - south
     - 0 (23), 16 (39)
     - 1 (24), 8 (31), 17 (40)
     - 18 (41), 20 (43)
     - 9 (32), 19 (42), 21 (44)
     - 10

The egress group switches 18 outputs into 10 pF. Its IO supplies are the east side's three
supply pads and the four east-end positions of the north and south sides.

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - measured
     - run
   * - static IR drop, each core rail fed at its supply pads
     - within 3%
     - 0.29% on VDD and 0.41% (4.97 mV) on VSS, fed at all 12 core supply pads
     - release 1.4
   * - DC current density in the grid and at the core supply pads
     - kit's limits
     - within them everywhere, worst 21.9% of a limit in the grid (Metal1) and 3.2% at a supply
       pad
     - release 1.4
   * - power on the workload
     - \-
     - 89.1 mW at typical
     - release 1.4

The VSS pad at west position 0 (``u_pad_vss_0``, pin 22) lies beyond the ends of the core
ring's west side. In the earlier sign-off it had no strap and fed the core only through the I/O
ring's rail, so the IR analysis left it out. It now has a strap of its own, and release 1.0
fed each rail at every one of its pads. Only the core rails VDD and VSS are analysed.

Scan test
---------

Scan is full and stitched into 16 chains. With ``test_mode`` high every flop is clocked by
``clk`` and the reset synchronizers and the SPI reset are bypassed to ``rst_n``, so the chains
never cross clocks. ``test_mode`` is static for the whole test. ``scan_en`` high shifts, and it
also drives the clock gates' test enable.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - functional
     - 0
     - 0
     - 100 MHz
   * - shift
     - 1
     - 1
     - 25 MHz
   * - capture
     - 1
     - 0
     - not specified yet

``rst_n`` reaches every flop directly in test mode, so it must stay high while shifting. The
shift constraints take the tester's timing against the rising edge of ``clk``. Scan inputs and
the other tester inputs change between 1.0 ns and 10 ns after the edge, and the tester samples
the outputs with 10 ns of setup and 1.0 ns of hold.

Chain k runs from ``rxN_data[b]`` (N = k / 4, b = k mod 4) to the ``eg_data[k]`` output flop,
so no functional pin carries a test mux. Each chain holds 397 or 398 flops in release 1.4.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in (pin)
     - scan out (pin)
   * - 0
     - ``rx0_data[0]`` (21)
     - ``eg_data[0]`` (45)
   * - 1
     - ``rx0_data[1]`` (20)
     - ``eg_data[1]`` (46)
   * - 2
     - ``rx0_data[2]`` (17)
     - ``eg_data[2]`` (47)
   * - 3
     - ``rx0_data[3]`` (16)
     - ``eg_data[3]`` (48)
   * - 4
     - ``rx1_data[0]`` (14)
     - ``eg_data[4]`` (49)
   * - 5
     - ``rx1_data[1]`` (13)
     - ``eg_data[5]`` (51)
   * - 6
     - ``rx1_data[2]`` (10)
     - ``eg_data[6]`` (52)
   * - 7
     - ``rx1_data[3]`` (9)
     - ``eg_data[7]`` (53)
   * - 8
     - ``rx2_data[0]`` (25)
     - ``eg_data[8]`` (57)
   * - 9
     - ``rx2_data[1]`` (26)
     - ``eg_data[9]`` (58)
   * - 10
     - ``rx2_data[2]`` (29)
     - ``eg_data[10]`` (59)
   * - 11
     - ``rx2_data[3]`` (30)
     - ``eg_data[11]`` (60)
   * - 12
     - ``rx3_data[0]`` (33)
     - ``eg_data[12]`` (62)
   * - 13
     - ``rx3_data[1]`` (34)
     - ``eg_data[13]`` (63)
   * - 14
     - ``rx3_data[2]`` (37)
     - ``eg_data[14]`` (64)
   * - 15
     - ``rx3_data[3]`` (38)
     - ``eg_data[15]`` (65)

The chains are stitched by location in every run, so their lengths move with the placement
and the RTL. The flow writes each run's chain list with the flops and shift cycles of every
chain, and the test program must take its lengths from the list of the delivered layout. That
list is not among the hand-off views yet.

In release 1.4 the chain check and the 25 MHz shift simulation through all 16 chains passed on
the final database, and hold in the shift mode is met at every corner, worst +0.073 ns at fast.
The paths from the carrier data pads, where the chains start, to the scan inputs of the chain
heads are met with the tester timing above. At slow the worst of them has +0.234 ns of hold
(``rx2_data[2]``, chain 10).
Two points are still open:

- The capture mode has no constraints yet, so capture timing is not verified.
- The SRAMs are not in the chains and their BIST inputs are tied off, so they are tested through
  the functional path only.

Kept corner
-----------

The kept corner runs from the core's west edge to one third of its width, rounded up to a site,
and from 0.5 um above the row edge below two thirds of its height to the core's north edge. By
that rule it is 913.92 um by 532.48 um on the present core, a figure computed from the outline.
It holds no rows, cells or SRAMs and no Metal1 to Metal5 shapes. The TopMetal1 and TopMetal2
power mesh crosses it, and the Metal5 stripes stop at its edge (*CROWBAR-RSQ floorplan*, section
Kept corner).

The corner is filled like the rest of the die, with the kit's metal fill on Metal1 to TopMetal2
and the project's Activ and GatPoly fill and Metal2 gap fill. The kit's rules for 800 um density windows (AFil.g2,
M1Fil.h to M5Fil.h) have no waiver, and without fill the windows over the corner fall below
their 25% minimum. Fill is neither a cell nor routing, so the corner still meets its rule.

.. list-table::
   :header-rows: 1

   * - figure
     - corner fill, earlier outline
   * - fill over the corner, Metal1 to Metal5
     - 43.9% to 49.0%
   * - fill over the corner, Activ / GatPoly
     - 46.0% / 31.8%
   * - lowest of the windows that failed before the fill
     - 28.96% (Metal2), against the 25% minimum
   * - sign-off DRC
     - every rule passes

Release 1.0 filled the corner in the same way. Its DRC passed every rule and its LVS passed,
and the kept-corner checks found the corner empty on the final database and on the GDS but for
fill, which they count apart. That run's fill coverage over the corner is not given in
its record. The next revision removes the fill in the corner when it places the monitor there,
and the monitor's layout must then bring these windows to their minimum density on its own or
with fill around it.

Package and pins
----------------

The package is not chosen yet. The pad list assumes an 88-lead QFN with a 10 mm body and a
0.4 mm lead pitch, 22 leads a side, with the die at its centre and north side up, so each side
of the pad ring faces the package side of the same name. Pin 1 is the top lead of the west side,
and the pins are numbered counter-clockwise seen from the top:

- pins 1 to 22 down the west side (west positions 21 to 0),
- pins 23 to 44 east along the south side (south positions 0 to 21),
- pins 45 to 66 up the east side (east positions 0 to 21),
- pins 67 to 88 west along the north side (north positions 21 to 0).

The no-connect pins are 1 to 4 and 85 to 88. The pins run round the package in the same
direction as the pads run round the die, so straight bond wires do not cross.

The full pin list, with each pin's pad instance, cell, supply pair and wire length, is given in
*CROWBAR-RSQ pad list*, section Pins, and the bond diagram in its section Package. Both are
generated from the pad ring of release 1.0 (die 3482 um wide), where the bond wires
run from 3.07 mm (pin 12) to 4.58 mm (pin 44, ``u_pad_iovss_7``). Their lengths must be agreed
with the assembly house.
