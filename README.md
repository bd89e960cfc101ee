# CROWBAR-RSQ

CROWBAR-RSQ is the bonded-carrier resequencer of a four-carrier microwave backhaul radio, in
IHP SG13G2 at 100 MHz. Four carrier modems send 64-byte fragments on 4-bit source-synchronous
ports, in order per carrier but not across the group. The chip checks each fragment's CRC-32,
stores its payload by bonding sequence number in eight 1024x64 SRAM banks through a 4x8 write
crossbar, and releases the payloads in sequence order on a 16-bit egress port with a forwarded
clock. A release controller with a 1024-slot presence bitmap declares slots lost from the
carriers' heads and measured skew. The chip has an 88-pad ring and an L-shaped core whose
north-west third is kept free for a later monitor.

![routed layout](runs/route_make_signoff.png)

## Targets and results

The design is **not signed off**. `make signoff` has been run from a clean checkout: it
rebuilt every result to sealed and filled GDS and ended SIGNOFF FAIL, on the `record` check
alone, with drc, slack, clocks and electrical open and every miss in `signoff/pending`
(runs/make_signoff.rst). The drc row has since left that list, because the kept corner is now
filled (runs/fill_corner.rst). A whole `signoff run --record` on the same database then ended
SIGNOFF OPEN (25 checks pass) and rewrote runs/signoff.csv. Figures below come from the
`make signoff` run, on commit 7b62467, unless the row says otherwise. Later commits replace its
ECO by a single ECO stage on sign-off's own parasitics, which has so far been judged only by
sign-off's slack, clocks, electrical and antenna checks (run record *ECO stage on sign-off's
parasitics*).

| target | specification | measured | where |
|---|---|---|---|
| drops at full load, one carrier lagging 80% of the window | 0 | 0 | bench, `FIGURE full_load_drops` |
| full-load throughput | 100% | 100% | bench, `FIGURE full_load_throughput_pct` |
| release decision to first word | at most 6 cycles | 6 | bench, `FIGURE release_latency_max` (port-level bound) |
| words after an `eg_ready` fall | at most 12 | 2 | bench, `FIGURE ready_stop_words` |
| bench runs | all pass | 12 of 12 on RTL; gate simulation passes on both netlists | sign-off bench, gatesim |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.8% lines, 99.2% branches | sign-off coverage, in CI |
| core clock at slow, 1.08 V, 125 C, with OCV | 100 MHz | setup -2.38 ns on the release loop; -1.43 ns with the ECO stage now in the flow | pending |
| hold at fast | met | -0.08 ns (func), -0.17 ns (shift); at slow -0.27 ns in func and -1.42 ns in shift. With the ECO stage: func met at every corner, shift -0.31 ns at fast and -1.55 ns at slow | pending |
| egress outputs against `eg_clk` | 4.0 ns setup, 1.0 ns hold | first egress path in each report: setup +1.21 ns slow, +0.80 ns fast; hold +1.22 ns slow | sign-off timing reports (func) |
| utilization of the free L | 52% | 47.3% at placement, 58.7% on the final database with tree, repair and antenna cells | pending at placement |
| kept corner empty of rows, cells, SRAMs, Metal1 to Metal5 | empty | empty on the final database and GDS but for dummy fill, which the checks count apart (on the refilled layout of runs/fill_corner.rst) | `make kept-corner kept-corner-gds` |
| global route overflow | 0 | 0 | flow, runs/make_signoff.rst |
| static IR drop per rail, fed at the supply pads | within 3% | within 3% (sign-off ir passes, fed at 11 of the 12 core supply pads) | sign-off ir |
| DC electromigration | none | none: worst Metal1 at 44.4% of its limit, supply pads at 0.9% to 2.8% | `make current-density` |
| DRC, LVS | clean | DRC: 6 window rules (AFil.g2, M1Fil.h to M5Fil.h) over the kept corner; clean with the corner filled (sign-off drc alone on the refilled layout, runs/fill_corner.rst); LVS 25 of 25 items | sign-off drc, lvs |
| antennas | none | none | sign-off antenna |
| seal ring and fill | present | kit's seal ring and metal fill, own Activ and GatPoly fill, the kept corner included (Activ 39.62%, GatPoly 17.33% of the die on the refilled layout, from 37.05% and 15.56%) | sign-off drc |
| cells | about 31,000 | 31,316 logic cells synthesized, WINDOW_SLOTS = 1024 | sign-off size |
| scan | 16 chains, full scan | 16 chains of 383 to 384 flops, shift simulation passes | `make scan-check scan-sim` |
| power on the workload | - | 79.7 mW | sign-off power |

This is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit 5b3d77c. Later RTL changes need a reason from a report, a review or
a failing test. The core outline is derived from the array and the 52% utilization target in
*CROWBAR-RSQ floorplan* (core 2799.36 um by 1527.12 um, die 3540 um by 2422 um).

## Open items

- Timing: setup misses by 2.38 ns at slow on 258 endpoints, worst in the release loop
  (`pointer_plus_one` to `present_reg`). Hold misses by 0.27 ns in func and by 1.42 ns in
  shift mode, the latter at the carrier data pads' first scan flops and capture flops, where
  delay cells would break the carrier-to-clk scan-in setup in func. Slew, capacitance, clock
  slew (lane 3's CRC registers, 585 ps at typical) and port skew (0.594 ns) misses remain.
- The `final` stage now runs one ECO on sign-off's own parasitics of the routed database and
  routes only the nets it touches. On the `make signoff` routed database it gave setup -1.43 ns
  on 216 endpoints, functional hold met at every corner, and shift-mode hold -1.55 ns at slow on
  74 endpoints. No whole sign-off run has judged its layout yet. The old ECO with a second round
  on top reached -1.19 ns, and a third round made setup worse again, so the release loop needs
  placement or logic work next rather than more rounds. A second version of the first ECO was
  tried and reverted (run record *Second ECO version, not adopted*).
- The SRAM mask pins of bank 5 shared a tie with a register of another bank on the fourth
  run's layout (1.33 ns of slew at typical in `make signoff`); grouping the ties
  by SRAM fixed that at the floorplan but left global route with 33 overflow edges, so it was
  reverted.
- One VSS pad (`u_pad_vss_0`) lies beyond the ends of the core ring's west side and has no
  strap; it feeds the core only through the I/O ring's rail, and sign-off's IR check and the
  current-density check do not count it.
- DRC: the `make signoff` layout failed Activ and metal coverage in the 800 um windows over
  the kept corner. The corner is now filled like the rest of the die, and sign-off's drc
  passes every rule on that run's layout refilled (runs/fill_corner.rst). No whole sign-off
  run has judged a layout made this way, and LVS has not been run on it. The next revision
  removes the fill in the corner with the monitor.
- The `record` check of `make signoff` fails until runs/signoff.csv holds the figures of the
  layout being judged; it was rewritten after this run by `signoff run --record`.
- Utilization at placement is 47.3% of the free L against 52%. The bank array sets the core's
  width and height, and channel B is 130 um wide so that the release controller routes.
- The release controller is not a compact block: global placement is kept out of channel A's
  middle, and its bitmap spreads over channel B and the egress strip.
- Three mutants survive (the SPI acknowledge synchronizer's reset, the metadata arbiter's
  order, a stale claim of lane 2); doc/spec.rst says why each is not seen at the pins.
- The reference model judges a return to unset by the fragments' header times, while the
  interface and the RTL judge it by completions; no run reaches a case where they differ.
- A window that only a soft-reset carrier had passed waits for the next delivery on any
  carrier (design review S21); the interface note states the wait, and the message model
  checks the drain with a leading head kept through the reset, which the chip does not have.
- Hand-off views of the `make signoff` layout were built and read back with
  `make handoff-check`: OpenSTA on the netlist, sign-off's SPEF and the SDC met the twelve
  worst-slack figures of that run's report.json to 0.1 ps, and the LEF, timing models and GDS
  read back clean (runs/handoff_readback.rst).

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
| `make clock-report` | insertion delay and skew per clock and at the port registers, and the `eg_clk` delay line, at each corner |
| `make kept-corner kept-corner-gds` | the kept corner empty on the final database and GDS, fill counted apart |
| `make current-density` | DC current density in the grid and supply pads from sign-off's current files |
| `make reset-sim` | four-state reset simulation of the netlist in Icarus |
| `make model` | the Murphi models of the release protocol |

Each own check has a `-selftest` target that feeds it a bad input and expects it to fail.
