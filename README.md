# CROWBAR-RSQ

CROWBAR-RSQ is the bonded-carrier resequencer of a four-carrier microwave backhaul radio, in
IHP SG13G2 at 100 MHz. Four carrier modems send 64-byte fragments on 4-bit source-synchronous
ports, in order per carrier but not across the group. The chip checks each fragment's CRC-32,
stores its payload by bonding sequence number in eight 1024x64 SRAM banks through a 4x8 write
crossbar, and releases the payloads in sequence order on a 16-bit egress port with a forwarded
clock. A release controller with a 1024-slot presence bitmap declares slots lost from the
carriers' heads and measured skew. The chip has an 88-pad ring and an L-shaped core whose
north-west third is kept free for a later monitor.

![placed and routed layout](runs/route_closure.png)

## Targets and results

The design is **not signed off**. `make signoff` from a clean checkout (commits 333b76a to
2f49d94, run record *make signoff of the closure changes*) built sealed, filled GDS of the
3482 um by 2422 um die and ended SIGNOFF FAIL: 25 checks pass, `crossings` and `record`
failed, and `slack`, `clocks` and `electrical` stay open with every miss in `signoff/pending`.
`crossings` failed on a missing entry for the carrier data pins, which commit 5f095a6 adds; with
it the check passes on the same database. `record` failed because runs/signoff.csv held the
previous run's figures. A whole `signoff run --record` of that database at commit 2f49d94 with
the entry and the new feed points then ended SIGNOFF OPEN (26 checks pass; slack, clocks and
electrical open) and rewrote runs/signoff.csv. Figures below come from that run unless the row
says otherwise.

Later commits change the RTL (the forward restart of design review S5), the clock tree (a
balance pass and the test clock muxes on a branch level), the ECO stage (shift hold repair,
leftover limit drivers, stranded diodes moved), the global route step (Metal4 blocked over
the SRAMs) and documents and checks. Release 1.0 has not been made: its `make signoff` built the final
database of commit 321e297 but was stopped in the GDS step at the session's time limit, so no
whole sign-off run exists for it. A partial `signoff run --only slack,electrical,clocks` of
that database ended SIGNOFF PARTIAL: the shift port skew now passes and shift hold at slow is
-0.834 ns (from -1.627), but setup is -1.589 ns on 10 bitmap set paths, the clock slew at
typical is 150.69 ps against 150 on 4 pins, and 15 slew and 7 capacitance pins are over (run
record *Release 1.0 attempt*).

| target | specification | measured | where |
|---|---|---|---|
| drops at full load, one carrier lagging 80% of the window | 0 | 0 | bench, `FIGURE full_load_drops` |
| full-load throughput | 100% | 100% | bench, `FIGURE full_load_throughput_pct` |
| release decision to first word | at most 6 cycles | 6 | bench, `FIGURE release_latency_max` (port-level bound) |
| words after an `eg_ready` fall | at most 12 | 2 | bench, `FIGURE ready_stop_words` |
| bench runs | all pass | 12 of 12 on RTL; gate simulation passes on both netlists | sign-off bench, gatesim |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | sign-off coverage, in CI |
| core clock at slow, 1.08 V, 125 C, with OCV | 100 MHz | setup -0.183 ns on 2 of 13,877 endpoints (channel 1's bus clock gate copies); +0.29 ns at global route | pending |
| hold at fast | met | func met at every corner; shift -0.266 ns at fast, -1.627 ns at slow, carrier data pads to their capture flops | pending |
| egress outputs against `eg_clk` | 4.0 ns setup, 1.0 ns hold | setup +1.15 ns at slow and +0.93 ns at fast (`eg_data[12]`), hold +1.17 ns at slow and +2.56 ns at fast | own OpenSTA session with sign-off's views and SPEF (`make worst-paths` limited to the egress ports) |
| clocks | sign-off's clocks check | func passes (clock slew, port skew); shift port skew 1.352 ns against 1.2 | pending |
| skew of clk at slow | within 0.3 ns | 0.925 ns over 5,563 registers (insertion 2.07 to 3.00 ns) | `make clock-report` |
| clock-path slew at slow | 0.2 ns (constraints) | 104 of 10,185 tree pins over, worst 0.468 ns at the `eg_clk` pad | `make clock-report` (fails) |
| slew and capacitance | kit's limits | 2 slew and 8 capacitance pins over at slow (from 91 and 69) | pending |
| die area | at most 8,457,200 um2 | 8,433,404 um2 | sign-off goals |
| utilization of the free L | 52% | 46.3% at placement, 54.4% on the final database | pending at placement |
| kept corner empty of rows, cells, SRAMs, Metal1 to Metal5 | empty | empty on the final database and GDS but for dummy fill, which the checks count apart | `make kept-corner kept-corner-gds` |
| global route overflow | 0 | 0 | flow |
| static IR drop per rail, fed at the supply pads | within 3% | 0.36% (4.3 mV), fed at all 12 core supply pads | sign-off ir |
| DC electromigration | none | none | `make current-density` |
| DRC, LVS | clean | DRC clean (every deck rule, the corner filled); LVS 24 of 24 items | sign-off drc, lvs |
| antennas | none | none | sign-off antenna |
| seal ring and fill | present | kit's seal ring and metal fill, own Activ and GatPoly fill | sign-off drc |
| cells | about 31,000 | 31,858 logic cells synthesized, WINDOW_SLOTS = 1024 | sign-off size |
| scan | 16 chains, full scan | 16 chains of 393 to 394 flops, shift simulation passes | `make scan-check scan-sim` |
| power on the workload | - | 80.9 mW | sign-off power |

This is one flat level, so flat timing across a hierarchy does not apply. The worst ten setup
and hold endpoints per mode and corner, with their places, are in runs/worst_paths_*.txt, and
the placement by unit in runs/place_units.png.

## RTL freeze

The RTL is frozen at commit 5b3d77c. Later RTL changes need a reason from a report, a review or
a failing test: the release loop's presence window and late clear, the claim check's read in the
pick cycle (design review S20) and the forward restart (S5). The outline is derived from the
array in *CROWBAR-RSQ floorplan* (core 2741.76 um by 1587.60 um, die 3482 um by 2422 um).

## Open items

- Setup misses by 0.183 ns at slow on two enables of channel 1's bus clock gate copies, which
  the scripted tree puts beside their registers about 1 mm from the enable's register.
- Shift-mode hold misses at the carrier data pads (-1.627 ns at slow, -0.266 ns at fast). The
  ECO stage's shift repair had stopped at -1.04 ns (RSZ-0064) because the carrier inputs kept
  their functional 8 ns bounds in its session; it may now break that session's setup, and on
  the same routed database its own figure went from -2.058 to +0.051 ns. On the final
  database of 321e297 the partial sign-off reads -0.834 ns at slow on 7 scan inputs of chain
  heads far from their carrier pads, and shift hold at fast is met.
- The clk tree built by script had 0.925 ns of skew at slow against the 0.3 ns target and 104
  pins over its 0.2 ns clock-path slew in the make signoff of 2f49d94, with no non-default rule
  on the trunk, no branch of its own for the egress, and SRAM clock pins grouped by the SRAM's
  centre. The balance pass and the test clock muxes on branch level 4 gave 0.294 ns of spread
  in func and put the carrier registers inside clk's range in shift at the tree step, on
  placement estimates only (run record *Clock tree balance*). At the tree step the slew at
  the `eg_clk` pad input and the delay line's cells read 0.37 to 0.50 ns against 0.2 ns, which
  the tree does not repair (the delay cells are slow by design; not traced further). The shift mode's port skew (1.352 ns in that run) had the muxes on leaves as its
  cause (reasoned, not traced), and it passes in the partial sign-off of 321e297.
- Two slew pins (carrier data pad outputs) and eight capacitance pins are over at slow. The pad
  pins' nets ran to antenna diodes left a millimetre away when repairs buffered their loads;
  the ECO stage now moves such diodes beside their nets and resizes leftover drivers, not yet
  through sign-off.
- The ECO stage's antenna repair after its detailed route crashed (signal 11) in a test on the
  routed database of 2f49d94 while the ECO removed stranded diodes. The ECO now moves them
  beside their nets' other pins, and the same test then ran two antenna rounds without a crash
  (run record *Release 1.0 attempt*). No whole ECO stage with the move has finished.
- Utilization at placement is 46.3% of the free L against 52%; the array and channel widths set
  the core, and the die area goal is met.
- The release controller has no compact home: three placement regions stopped in the placer
  (run record *Outline attempts and the release controller's home*), and its logic spreads over
  channel B and the north strip.
- Mutants 2, 5, 15 and 94 survive; doc/spec.rst says why each is not seen at the pins.
- A window that only a soft-reset carrier had passed waits for the next delivery on any
  carrier (design review S21); the interface note states the wait.
- Hand-off views of the `make signoff` layout were built and read back with
  `make handoff-check`: OpenSTA on the netlist, sign-off's SPEF and the SDC met the twelve
  worst-slack figures of that run's report.json to 0.1 ps, and the LEF, timing models and GDS
  read back clean (runs/handoff_readback.rst). They were not built for a later layout.
- The model finding `FIX_FAIL_DRAIN` is not reproduced reliably by `make model-findings`
  within its five-minute limit with two threads (*CROWBAR-RSQ model checking*).
- RTL comments that break the team's style (strung facts, lines over 100 characters, lower-case
  port labels) and the abbreviations `md_` and `rel_` in signal names are left as they are,
  since the RTL is frozen.
- The locked limits give `cells = 62000`, while the requirements plan about 31,000 cells; the
  design has 31,858 logic cells.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `crowbar_rsq` is the chip with its pads, `crowbar_core` the logic |
| tb/, model/ | self-checking top-level testbench and its reference model |
| model/murphi/ | Murphi models of the release protocol (`make model`, outside CI) |
| flow/ | synthesis, pad ring, floorplan, power grid and pad straps, scan, placement, clock tree, routing and hand-off views on OpenROAD-flow-scripts; constraints by mode in flow/constraints/ |
| signoff/ | sign-off configuration, the specification's locked limits, the supply feed points and the pending list |
| scripts/, tests/ | the project's own checks (floorplan rules, kept corner, current density, clock report, scan chains and shift simulation, four-state reset simulation) and test cases |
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
| `make gds` | synthesis, floorplan, scan, placement, clock tree, routing, the ECO on sign-off's parasitics of the routed database, seal ring, the kit's metal fill and the own Activ and GatPoly fill into build/crowbar_rsq/results |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and a manifest into build/handoff; the SPEF is sign-off's parasitics of each corner |
| `make handoff-check` | the views read back: OpenSTA against sign-off's slack within 10 ps, LEF and Liberty pins in OpenROAD, top cell and seal ring in KLayout |
| `make scan-check scan-sim` | scan chain structure and a 25 MHz shift simulation through all sixteen chains |
| `make clock-report` | insertion delay and skew per clock and at the port registers, the `eg_clk` delay line and the slew at every tree pin, per mode and corner |
| `make worst-paths` | the ten worst setup and hold endpoints per mode at slow and fast, with their places |
| `make kept-corner kept-corner-gds` | the kept corner empty on the final database and GDS, fill counted apart |
| `make current-density` | DC current density in the grid and supply pads from sign-off's current files |
| `make reset-sim` | four-state reset simulation of the netlist in Icarus |
| `make model` | the Murphi models of the release protocol |

Each own check has a `-selftest` target that feeds it a bad input and expects it to fail.
