Release 1.2
===========

Release 1.2 carries two mends of the release controller and the checks that go with them, laid
out again in the base outline:

- A late refusal while the carrier's head is behind P makes the carrier's skew unmeasured, so a
  carrier whose lag outgrew its timeout is tracked again. Before, a carrier whose first skew
  was measured small and whose lag then grew had every later fragment refused as late (400 of
  400 in the bench's ``late_lag`` case on the old RTL).
- A failed CRC, or a soft reset that drops the claim, before the start takes P and the highest
  number again from the stored fragments and the held claims, and the start counts a carrier
  by a fragment marked present and waits while a lane holds the slot at P. Before, a first
  header with a corrupted sequence number held P, and every good fragment was refused until
  the C-sample start (399 of 399 in the first round of ``crc_start`` on the old RTL).
- ``make signoff`` runs the scan chain check and the shift simulation on the final database.

The RTL adds 401 cells in synthesis by sign-off's count (40,224 against 39,823, and 32,146
logic cells against 31,994 with buffers and ties aside). The walk of the undo compares one
member a cycle, since a parallel tree of the five members added about 1,170 cells in a trial
synthesis (the flow's count, against about 520 for the walk). Design review rows C1, C2 and U1 to U9 hold the failing cases, the
review of the fixes and its findings.

.. figure:: release_1_2.png

   The final database by unit, drawn by ``make unit-picture`` from this run's ``6_final.odb``.

The run
-------

The layout was built by ``make gds`` at ``NUM_CORES=8`` in a fresh clone of a9691c8 with
``build/`` linked to an empty folder. Two earlier clones of the RTL's first forms were stopped,
at clock tree (d6b535f) and in detailed routing (736734a), each when review findings changed the
RTL. The stage times were::

    synth: done in 30 s
    floorplan: done in 28 s
    place_global: done in 108 s
    place: done in 135 s
    cts: done in 257 s
    route_global: done in 289 s
    route: done in 1498 s
    final: done in 2554 s
    gds: done in 762 s

Global route had no overflow. Its repair ended at setup -0.296 ns at slow on the estimates, on
the claim check's path from the egress's ``entry_meta_valid`` through the base to
``restart_mark``, which existed before the mends. The clone of 736734a read +0.019 ns there with
the same flow, so the figure moves with the placement. The routed ECO repairs setup with a margin
of 0.2 ns on sign-off's extraction, so detailed routing went ahead. Detailed routing converged
to no violation. The ECO's balance saw clk's sinks from 3.487 to 3.827 ns and added 1,013
buffers (3.398 to 3.710 ns and 985 in release 1.1), and it found 262 capacitance violations to
repair (264).

The clone was then moved to 3a75926, which adds the bench's two tests, the reference model and
documents and changes no RTL, constraint or flow script. ``make signoff`` there began the final
stage again, because ``design.json``, which gained the two bench runs, is one of that stage's
inputs for the configuration of its extraction. We stopped it after it had extracted the routed
database again and copied it to the ECO's input, before it wrote a final database, and ran the
steps that ``make signoff`` runs after ``make gds`` by hand, in the same clone and on the same
database: ``make power-sources`` (signoff/crowbar_rsq.sources.toml unchanged), ``signoff run
signoff/crowbar_rsq.toml --record`` and the project's checks with the final database. So this is
not one ``make signoff`` from an empty build folder, and the final stage was not run again at
3a75926.

Verdicts
--------

The sign-off run printed::

    PASS  slack        42 of 42 items passed, 793 s
    PASS  lvs          24 of 24 items passed, 1127 s
    PASS  bench        20 of 20 items passed, 2666 s
    PASS  gatesim      24 of 24 items passed, 2912 s
    PASS  mutants      2 of 2 items passed, 3159 s
    PASS  drc          3 of 3 items passed, 3254 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants and 18 of 20 in control logic, against bars of 85% and
70%. The six survivors are explained in the specification, section Verification. The coverage
check measured 99.5% of lines and 99.1% of branches. Every project check passed on the final
database: floorplan, scan structure, scan shift, scan case, clock report, kept corner on the
database and the GDS, current density and the four-state reset simulation. The scan checks ran
on the final database for the first time::

    PASS chains: 16 chains of 398 398 398 398 398 398 398 397 398 398 398 398 398 398 398 397 flops
    PASS flops_on_chains: 6366 of 6366 flops on exactly one chain
    PASS scan shift: 16 chains, 6366 flops, 462 cycles at 25 MHz, every bit out as shifted in

CI of 3a75926, a fresh clone with an empty home folder, passed (its placed database reads the
same 46.2% of the free L). CI of 572a8d7, which adds records and the message model's shared
procedure, passed in 1,214 s beside the release run.

Both scan checks also failed, as they must, on the final database of main's release 1.1 layout
with one flop skipped by ``tests/scan/break_chain.tcl``, which now follows hold repair's buffers
and delay cells to the next scan input.

The clock report read clk's skew at slow as 0.300 ns over 5,627 registers, insertion 3.607 to
3.906 ns. At five decimals it is 0.29962 ns, within the 0.3 ns target by 0.4 ps, so the target
is met with no margin (0.286 ns in release 1.1).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
     - release 1.2
   * - drops at full load, one carrier 80% of the window behind
     - 0
     - 0
     - 0
   * - full-load throughput
     - 100%
     - 100%
     - 100%
   * - release decision to first word
     - at most 6 cycles
     - 6
     - 6
   * - core clock at slow with OCV, setup
     - 100 MHz
     - +0.535 ns
     - +0.168 ns on ``irq`` (register to pin in one period); +0.526 ns on a carrier input,
       +0.625 ns inside the core (``bus_bank[0]`` to channel 1's bus clock gates)
   * - hold at fast
     - met
     - +0.108 ns (func), +0.076 ns (shift)
     - +0.106 ns (func), +0.072 ns (shift)
   * - egress outputs against ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - setup +1.001 ns at fast, hold +1.390 ns at slow
     - setup +0.874 ns at fast, hold +1.894 ns at slow
   * - skew of clk at slow
     - within 0.3 ns
     - 0.286 ns
     - 0.2996 ns
   * - clock-path slew at slow
     - 0.2 ns
     - worst 0.190 ns
     - worst 0.191 ns of 16,067 pins
   * - die area
     - at most 8,457,200 um²
     - 8,433,404 um²
     - 8,433,404 um²
   * - utilization of the free L
     - 52%
     - 45.7% at placement, 55.5% final
     - 46.2% at placement (690,985 um² of cells), 56.3% final
   * - static IR drop
     - within 3%
     - 0.25% VDD, 0.40% VSS
     - 0.28% VDD, 0.43% VSS
   * - DC electromigration
     - none
     - worst 21.8% of a limit
     - worst 25.9% of a limit (a Metal1 rail)
   * - cells
     - about 31,000
     - 31,994
     - 32,146
   * - scan
     - 16 chains
     - 393 and 394 flops, on the placed database
     - 397 and 398 flops, 6,366 in all, on the final database
   * - power on the workload
     - none set
     - 87.0 mW
     - 89.7 mW

The worst setup endpoint moved from the crossbar to ``irq``. Its register stands at (1467,
1569) um and its pad at (2415, 2282) um, and the ``irq`` budget holds the path from register to
pin to one period, so the path is long but meets it.

Hand-off
--------

``make handoff handoff-check`` built the views from this run's final database and sign-off's
parasitics in the same clone at 3a75926 and read them back. OpenSTA on the netlist, the SPEF and
the SDC met each of the twelve worst-slack figures of the sign-off run to 0.0 ps (setup +0.1677
ns at slow and hold +0.1062 ns at fast in the functional mode, hold +0.0724 ns at fast in the
shift mode). The LEF and the three timing models have the same 56 pins, and KLayout read the GDS
with one top cell and a closed seal ring on every metal. The manifest names commit 3a75926 with
no uncommitted change and the database's SHA-256 (``6f5da9894e5f...``). ``make pad-list
bond-diagram`` wrote doc/pads.rst and the bond diagram again from this run's pad ring: 80 bonded
pins in pad order, no two wires crossing, longest wire 4,584 um at pin 44, as in release 1.1,
since the die and the ring are unchanged.

Release run
-----------

``signoff run --release`` on the same database, in the same clone at e560b4f (records and
documents only since 3a75926) with a folder of its own, printed::

    PASS  drc          3 of 3 items passed, 1811 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowbar_rsq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left the kit's extra rules out, since this is a release of over 10,000 cells, and ran
591 rules and the density rules. ``record`` held the figures to the runs/signoff.csv that the
sign-off run wrote. It read the pending list only in ``lock``, so it says nothing about
utilization, which stays pending at 46.2% at placement.

Not run
-------

After the sign-off run the two rounds of ``crc_start`` that begin with a good start and a
misread header were put into one task of the bench, with the same stimulus. ``make bench``
passed again (20 of 20), but the coverage and mutant checks were not run again on that bench
outside CI. The bench does not run a second lag case of the same fault, a carrier measured at a lag of
one sample whose lag then grows to 80% of the window; ``late_lag`` covers the step to a lag of
10,000 cycles after a skew measured at 0.

A DRC run of the extra-rules variant was not run for this layout, since the plain sign-off
run's DRC ran the same 863 rules. The final stage was not run again at 3a75926 (see above), so
that commit's ``make signoff`` from an empty build folder has not been run. No ECO script or metal patch of release 1.1's layout
was left out of this build: the flow's ECO stage works on any routed database and ran here as
it did there.
