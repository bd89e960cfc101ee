# CROWBAR-RSQ

CROWBAR-RSQ is the bonded-carrier resequencer of a four-carrier microwave backhaul radio, in
IHP SG13G2 at 100 MHz. Four carrier modems send 64-byte fragments on 4-bit source-synchronous
ports, in order per carrier but not across the group. The chip checks each fragment's CRC-32,
stores its payload by bonding sequence number in eight 1024x64 SRAM banks through a 4x8 write
crossbar, and releases the payloads in sequence order on a 16-bit egress port with a forwarded
clock. A release controller with a 1024-slot presence bitmap declares slots lost from the
carriers' heads and measured skew. The chip has an 88-pad ring and an L-shaped core whose
north-west third is kept free for a later monitor.

![final layout by unit](runs/release_1_4.png)

## Status: release 1.4

Release 1.4 is commit 5e9fde2, and its layout is signed off (run record *Release 1.4*). It
moves the VDD and VSS core rings from 4 um to 5 um apart. On TopMetal2 the south and north
ring sides are 10 um wide and run the core's width side by side, and the kit's recommended
rule TM2.bR asks for 5 um beside a line wider than 5 um over a run of more than 50 um.
Sign-off's DRC deck does not run the recommended rules, and the kit's own coding of TM2.bR
found nothing on release 1.3's layout built again here from afa26dc, so `make drc-recommended`,
a check of our own, now measures the rule on the GDS. On that layout it found the two gaps, at
(1740.96, 399.30) and (1740.96, 2019.90), and on this layout none.

`make signoff` of 5e9fde2 ran at `NUM_CORES=8` in a fresh clone with an empty `build/`, every
stage from synthesis to the GDS, the sign-off run and the project's checks. The sign-off run
ended:

    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the final database: floorplan, scan structure and shift, scan case,
clock report, kept corner on the database and the GDS, current density, TopMetal2 space beside
wide lines and the four-state reset simulation. The picture, the figures below and
runs/signoff.csv come from this run, and commit 15b2507 holds its record of runs/signoff.csv.
`signoff run --release` on the same database, in the same clone with its own folder, ended
`SIGNOFF PASS crowbar_rsq: 30 passed; not applicable: frozen, rebuilt, levels, faults` (record 20
of 20 against the new runs/signoff.csv). It does not judge the utilization of the L, which only
the project's floorplan check measures. The commits after 5e9fde2 change documents, records and
pictures only.

The default build makes this layout, the base outline. Two items stand in signoff/pending:
the egress drain rate (one record per 33 core cycles against one fragment per 32), and
utilization at placement, 46.6% of the free L against 52%, after three outline attempts. The
fourth, the narrow outline (`make OUTLINE=narrow`), turns the metadata SRAM onto row 2's east
end and shrinks the die by 3.1%. It reached 52.5% at placement with no overflow and the base
run's setup at global route (run record *Narrow outline*). Its first `make signoff`, of b73168a
from an empty build folder, failed: setup at slow -0.148 ns on bank 0's `read_valid` to the
egress, and 22 pins over the slew limit on nets that detailed routing took four to eleven times
their span. Its DRC, LVS, clocks and IR drop passed, and the run ended SIGNOFF FAIL with 27
checks passed. The clock report read clk's skew at slow as 0.365 ns, over the 0.3 ns target.
It has not been built with the RTL of release 1.2 or 1.3, with the ECO's second round or with
release 1.4's ring space.

| target | specification | measured | where |
|---|---|---|---|
| drops at full load, one carrier lagging 80% of the window | 0 | 0 | bench, `FIGURE full_load_drops` |
| full-load throughput | 100% | 100% | bench, `FIGURE full_load_throughput_pct` |
| egress drain rate | one fragment per 32 core cycles | missed, one record per 33 cycles, since the status word follows the 32 payload words on the same 16-bit port | bench, the back-to-back check after every run (`check_back_to_back`), which fails a ready record that does not start in the cycle after the previous status word; no run prints a figure; pending |
| release decision to first word | at most 6 cycles | 6 | bench, `FIGURE release_latency_max` (port-level bound) |
| words after an `eg_ready` fall | at most 12 | 2 | bench, `FIGURE ready_stop_words` |
| bench runs | all pass | all 20 bench items on RTL (12 runs; `window_edges` also runs `late_lag`, and `rst_midtraffic` also runs `crc_start` and `pointer_unset`) and all 24 gate-simulation items pass | sign-off bench, gatesim |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | sign-off coverage, in CI |
| core clock at slow, 1.08 V, 125 C, with OCV | 100 MHz | met, setup +0.324 ns (bank 1's `read_valid` to the enable of an egress clock gate), +0.455 ns on `irq` (register to pin in one period) | sign-off slack |
| hold at fast | met | met in both modes at every corner; worst +0.102 ns at fast, +0.073 ns in shift at fast | sign-off slack |
| egress outputs against `eg_clk` | 4.0 ns setup, 1.0 ns hold | met in both modes at every corner; in the functional mode worst setup +1.050 ns (`eg_data[14]` at fast), worst hold of slow and fast +1.344 ns (`eg_data[1]` at slow) | sign-off slack and its timing tables |
| clocks | sign-off's clocks check | passes (25 items: clock slew at typical and every port skew) | sign-off clocks |
| skew of clk at slow | within 0.3 ns | 0.175 ns over 5,627 registers and 9 SRAM clock pins (insertion 3.637 to 3.812 ns) | `make clock-report` |
| clock-path slew at slow | 0.2 ns (constraints) | no pin over at any corner in either mode, worst 0.197 ns of 15,603 tree pins at slow | `make clock-report` |
| slew and capacitance | kit's limits | no pin over | sign-off electrical |
| die area | at most 8,457,200 um2 | 8,433,404 um2 | sign-off goals |
| utilization of the free L | 52% | 46.6% at placement (the release run's placed database), 56.6% on the release database; the floorplan check takes the core less the union of the corner and the SRAM halos | pending at placement |
| kept corner empty of rows, cells, SRAMs, Metal1 to Metal5 | empty | empty on the final database and GDS but for dummy fill, which the checks count apart | `make kept-corner kept-corner-gds` |
| global route overflow | 0 | 0 | flow |
| static IR drop per rail, fed at the supply pads | within 3% | 0.29% on VDD, 0.41% on VSS (4.97 mV) | sign-off ir |
| DC electromigration | none | none, worst 21.9% of the limit (a Metal1 rail) | `make current-density` |
| DRC, LVS | clean | clean, the corner filled, the kit's extra rules included; LVS 24 of 24 items | sign-off drc, lvs |
| the kit's recommended TopMetal2 space beside lines wider than 5 um (TM2.bR), which sign-off's deck does not run | clean | no gap under 5 um; release 1.3's layout, built again from afa26dc, had two, between the south and north ring sides | `make drc-recommended` |
| antennas | none | none | sign-off antenna |
| seal ring and fill | present | kit's seal ring and metal fill, own Activ and GatPoly fill and Metal2 gap fill | sign-off drc |
| cells | about 31,000; the specification's bar of at most 62,000 is a ceiling at twice the estimate, so that a runaway netlist fails | 32,140 logic cells synthesized, WINDOW_SLOTS = 1024 | sign-off size |
| scan | 16 chains, full scan | 16 chains of 397 and 398 flops (6,366) on the final database, shift simulation passes | `make scan-check scan-sim` in `make signoff` |
| power on the workload | - | 89.1 mW | sign-off power |

This is one flat level, so flat timing across a hierarchy does not apply. The worst ten setup
and hold endpoints per mode at slow and fast of the final database, with their places, are in
runs/worst_paths_*.txt. The hand-off views (`make handoff`) were built from this run's final
database and sign-off parasitics after it, and `make handoff-check` read them back with no
failure: OpenSTA on the views matched sign-off's setup and hold in both modes at every corner,
and the LEF, Liberty and GDS checks passed.

## From release 1.3 to release 1.4

- The VDD and VSS core rings stand 5 um apart instead of 4 um, which clears TM2.bR on the
  TopMetal2 ring sides. The pad straps, their feed points and the placement are unchanged
  (every placed cell stands where it stood in the afa26dc build).
- `make drc-recommended` measures TM2.bR on the GDS and runs in `make signoff`, with a selftest
  on three small layouts.
- The ECO's first round changed 1,258 cells against 1,197. Against release 1.3, setup at slow
  moved from +0.351 to +0.324 ns, hold from +0.096 to +0.102 ns in the functional mode and from
  +0.074 to +0.073 ns in shift, clk's skew at slow from 0.183 to 0.175 ns, power from 88.9 to
  89.1 mW and the IR drop on VDD from 0.28% to 0.29%.

## From release 1.2 to release 1.3

- With the only accepted header of a start taken back by a failed CRC, a cut or its lane's soft
  reset, `POINTER` kept the header's number while the pointer was unset. It now reads 0, as
  after a return to unset (design review C3, bench `pointer_unset`).
- The interface states that an abandoned first fragment is taken back as well, and when a slot
  is lost after a soft reset and a silence longer than C samples.
- The final stage no longer reads the bench, so a bench change leaves the ECO as it is.
- The ECO stage runs a second round on sign-off's extraction of its first round's database, which
  mended the setup miss of the first sign-off run of this release (-0.060 ns at slow, run record
  *Release 1.3*).
- Synthesis gives 6 logic cells fewer by sign-off's count (32,140 against 32,146). Against
  release 1.2, setup at slow moved from +0.168 to +0.351 ns, hold in shift from +0.072 to +0.074
  ns, clk's skew at slow from 0.2996 to 0.183 ns, utilization at placement from 46.2% to 46.6%,
  power from 89.7 to 88.9 mW and the IR drop on VSS from 0.43% to 0.41%.

## From release 1.1 to release 1.2

- A late refusal while the carrier's head is behind P makes the carrier's skew unmeasured, so its
  timeout is C until it is measured again (design review C1, bench `late_lag`). A copy sent
  again behind the carrier's own head keeps the skew (U4).
- A failed CRC, or a soft reset that drops the claim, before the start takes P and the highest
  number again from the stored fragments and the held claims, one member a cycle. The start
  counts a carrier by a fragment marked present and waits while a lane holds the slot at P
  (C2, bench `crc_start`, message model findings `FIX_FAILED_START` and `FIX_START_HELD`).
- The RTL adds 401 cells in synthesis (sign-off's count). The layout keeps the base outline. Against release 1.1,
  setup at slow moved from +0.535 ns to +0.168 ns (now on `irq`), hold in shift from +0.076 to
  +0.072 ns, clk's skew at slow from 0.286 to 0.2996 ns, utilization at placement from 45.7% to
  46.2%, power from 87.0 to 89.7 mW and the IR drop on VSS from 0.40% to 0.43%.
- `make signoff` runs the scan chain check and the shift simulation on the final database.
- The interface and integration notes were corrected where they were false of the design or
  left a rule to guess, and the egress drain rate is listed as a miss.

## From release 1.0 to release 1.1

Release 1.0 (094dbab) was the first complete `make signoff`. It ended SIGNOFF FAIL with setup
-1.589 ns at slow on the release controller's bitmap set paths, shift hold -0.834 ns at slow,
15 slew and 7 capacitance pins over, and clock slew at typical 150.69 ps against 150 (run record
*Release 1.0*). These changes followed, the floorplan and flow changes judged at placement
and global route, and the ECO's on the routed database:

- Clock gate copies drive at most three registers (run record *Clock gate groups*).
- Row 3 stands just under the core's north edge, and the release controller and the registers
  lie in channel B (run record *Row 3 at the north edge*).
- Each scan chain starts on the flop nearest its scan-in pad.
- The clock balance walks through every buffer of the tree and steps at 0.15 ns.
- Global routing counts half of TopMetal1's tracks, since a TopMetal1 wire and its spacing need
  two track pitches. Detailed routing then took 19 to 29 minutes against 158.
- Each channel's bus registers are fixed for global placement at the channel's west end. Before
  this, channel A's write bus crossed row 2, and the ECO's route stalled there at about 170
  violations. With them, the lanes fill the west strip, setup at global route read +0.060 ns
  against -1.444 ns, and the ECO's route converges (run record *Crossbar bus registers at the
  channel mouths*).
- The ECO stage repairs shift hold with the tester's inputs and scan_en 0.4 ns early, since its
  estimates of new cells' nets read a carrier pad's hold 0.36 ns better than sign-off did. It holds
  drivers to the capacitance limit over sign-off's slow factor of 1.12, and repairs antennas in
  up to six rounds.
- The placement estimate's clock wire RC is fitted to sign-off's extraction of the routed tree.
  The ECO stage balances clk again on the extraction, repairs hold once more on the new cells'
  legal places, holds the drivers of nets that gained antenna diodes to the capacitance limit,
  and names its new nets apart from their buffers for the SPEF. clk's skew at slow went from
  0.800 to 0.293 ns, and the last capacitance pin cleared (run record *Clock balance on the
  extraction*).
- Row 3 stands two cell rows lower, and those rows are kept only under the `clk` and `spi_sclk`
  pads. The tree step puts a buffer at the nearest row to every clock input pad and one beside
  every test clock mux. The pads' core sides went from 0.294 and 0.333 ns to 0.189 ns at slow.
  The ECO's repeaters on clk's long nets were dropped: their nets stayed on estimates that read
  up to 2.5 times low across the SRAM rows, which took skew to 0.353 ns and broke shift hold
  (run records *Clock pad rows and test clock mux buffers* and *make signoff with the clock pad
  rows*).
- The tree step puts an `sg13g2_buf_16` repeater every 500 um on every clock net longer than
  that. The ECO's balance puts no buffer on a net whose pins span more than 100 um, since a long
  net whose pins change is routed again, and one came back with 2.3 times its capacitance. A
  driver over a limit with no stronger size in the kit gets a buffer. Our own fill fills the
  Metal2 gaps that the kit's fill leaves, which cleared the density window. With all of these,
  the make signoff of b1b12ad passed, and the make signoffs of d2da2eb and 38c6ec4 from an empty
  `build/` gave the same final database and passed again (run records *make signoff with the
  tree step's repeaters and the Metal2 gap fill*, *make signoff of the ECO's short-net balance*,
  *make signoff of d2da2eb from an empty build folder* and *make signoff of 38c6ec4 from an
  empty build folder*). A driver over a limit on a clock net gets no buffer from the ECO
  (38c6ec4). Release 1.1 (775d388) is that design, built again from an empty `build/`.

A third outline attempt, with channel B's mouth at 120 um, reached 53.5% of the free L at
placement without overflow, but missed setup by 1.45 ns at global route (run record *Outline
attempts and the release controller's home*).

## RTL freeze

The RTL is frozen at commit 5b3d77c. Later RTL changes need a reason from a report, a review or
a failing test: the release loop's presence window and late clear, the claim check's read in the
pick cycle (design review S20), the forward restart (S5), and in release 1.2 the late refusal's
return to timeout C and the undo of a failed start (C1, C2), and in release 1.3 the pointer's
value after an undo that leaves no member (C3). The outline is derived from the
array in *CROWBAR-RSQ floorplan* (core 2741.76 um by 1587.60 um, die 3482 um by 2422 um; the
narrow outline's core is 2634.72 um by 1572.48 um in a die of 3375 um by 2422 um).

## Open items

- Utilization at placement is 46.6% of the free L against 52% (56.6% on the final database) in
  the base outline. The array and channel widths set its core, and the die area goal is met.
  The third outline attempt reached 53.5% at placement but missed setup by 1.45 ns at global
  route. The narrow outline, the fourth attempt, is built behind `OUTLINE=narrow`. It reaches
  52.5% at placement, but its first `make signoff` missed setup by 0.148 ns, the slew limit on
  22 pins and clk's skew target (0.365 ns against 0.3 ns), so it is not the default.
- The narrow outline's detailed placement runs without OpenROAD's improvement step, which
  takes the turned metadata SRAM for an upright one (OpenROAD issue 10677).
- The release controller has no placement region of its own: three regions stopped in the
  placer (run record *Outline attempts and the release controller's home*). With the bus
  registers at the channel mouths, global placement gathers it in channel B east of the kept
  corner, as the floorplan plans.
- Three tree features that the specification lists as open are not built: a non-default rule
  on the trunk, each SRAM clock pin on the leaf of its capture registers, and an egress branch
  of its own.
- The north pads' nets must pass row 3. The `clk` and `spi_sclk` pads' buffers stand above row 3
  and drive nets of about 380 and 490 um across it to the trees below.
- The ECO's first round judges hold on new cells and changed nets from placement estimates,
  which read nets that go round the SRAM rows up to 2.5 times low. Its first shift pass moves the
  tester's inputs and scan_en 0.4 ns early, an offset that rests on two runs. The second round
  reads sign-off's extraction of the first round's routes, but judges the few nets that it
  changes itself from estimates again. The fitted clock RC rests on the final database of one
  run (33c052c).
- Of the kit's recommended rules, which sign-off's DRC deck does not run, only TM2.bR is
  checked (`make drc-recommended`). The recommended rules on bond pads, MIM capacitors and the
  npn substrate tie are not run.
- The duplicates tool finds one pair in the ECO scripts: the seven lines that legalize the
  changed cells and estimate their nets stand in both rounds.
- With one carrier silent after `rst_n` and another lagging, releases start only after C
  samples, about the window's time at full load, so the leading carriers' fragments are
  refused as overruns before the start (design review U1). With all four carriers delivering
  the start comes within about two fragment times.
- The egress drains one record per 33 core cycles against the required one fragment per 32,
  since the status word follows the 32 payload words on the same 16-bit port. Full-load
  throughput is met.
- Mutants 2, 5, 15, 28, 94 and 102 survive. *CROWBAR-RSQ specification*, section Verification,
  says why each is not seen at the pins.
- A window that only a soft-reset carrier had passed waits for the next delivery on any
  carrier (design review S21); the interface note states the wait.
- The model finding `FIX_FAIL_DRAIN` is not reproduced reliably by `make model-findings`
  within its five-minute limit with two threads (*CROWBAR-RSQ model checking*).
- RTL comments that break the team's style (strung facts, lines over 100 characters, lower-case
  port labels) and the abbreviations `md_` and `rel_` in signal names are left as they are,
  since the RTL is frozen.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `crowbar_rsq` is the chip with its pads, `crowbar_core` the logic |
| tb/, model/ | self-checking top-level testbench and its reference model |
| model/murphi/ | Murphi models of the release protocol (`make model`, outside CI) |
| flow/ | synthesis, pad ring, floorplan, power grid and pad straps, scan, placement, clock tree, routing and hand-off views on OpenROAD-flow-scripts; constraints by mode in flow/constraints/ |
| signoff/ | sign-off configuration, the specification's locked limits, the supply feed points and the pending list |
| scripts/, tests/ | the project's own checks (floorplan rules, kept corner, current density, TopMetal2 space beside wide lines, clock report, scan chains and shift simulation, four-state reset simulation) and test cases |
| doc/ | specification, interface, floorplan, model checking, design review, checks, hand-off and integration notes (reStructuredText) |
| runs/ | run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`) and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs Debian's `rumur` (`apt-get install rumur`), which CI does
not run.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan chain checks |
| `make signoff` | every result from a clean checkout to sealed and filled GDS, the supply feed points, the whole `signoff run` and the project's own checks (hours, outside CI) |
| `make gds` | synthesis, floorplan, scan, placement, clock tree, routing, the ECO on sign-off's parasitics of the routed database and its second round on sign-off's parasitics of the first round's database, seal ring, the kit's metal fill and the own Activ, GatPoly and Metal2 gap fill into build/crowbar_rsq/results |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and a manifest into build/handoff; the SPEF is sign-off's parasitics of each corner |
| `make handoff-check` | the views read back: OpenSTA against sign-off's slack within 10 ps, LEF and Liberty pins in OpenROAD, top cell and seal ring in KLayout |
| `make scan-check scan-sim` | scan chain structure and a 25 MHz shift simulation through all sixteen chains |
| `make clock-report` | insertion delay and skew per clock and at the port registers, the `eg_clk` delay line and the slew at every tree pin, per mode and corner |
| `make worst-paths` | the ten worst setup and hold endpoints per mode at slow and fast, with their places |
| `make kept-corner kept-corner-gds` | the kept corner empty on the final database and GDS, fill counted apart |
| `make current-density` | DC current density in the grid and supply pads from sign-off's current files |
| `make drc-recommended` | the kit's recommended TopMetal2 space beside wide lines (TM2.bR) on the GDS, which sign-off's deck does not run |
| `make reset-sim` | four-state reset simulation of the netlist in Icarus |
| `make model` | the Murphi models of the release protocol |
| `make TARGET OUTLINE=narrow` | any of these on the narrow outline, the fourth outline attempt, in place of the base outline |

Each own check has a `-selftest` target that feeds it a bad input and expects it to fail.
