Release 1.1
===========

Release 1.1 is commit 775d388. It holds the design that the make signoff of 38c6ec4 signed off.
The commits between the two change documents and records only, and add the sign-off variant
``signoff/crowbar_rsq_extra_rules.toml``. We ran ``make signoff`` on 775d388 in a fresh clone with
``build/`` linked to an empty folder, at ``NUM_CORES=8``, then ``signoff run --release`` and a DRC
run with the kit's extra rules on the database and GDS that it built, each with a folder of its
own. The chip is **signed off**: ``make signoff`` ended SIGNOFF PASS and every project check
passed.

.. figure:: release_1_1.png

   The final database by unit, drawn by ``make unit-picture`` from the release run's
   ``6_final.odb``.

The run
-------

``make signoff`` started at 03:24 and ended at 06:10, after 2 h 46 min. The narrow outline's two
trials and its own ``make signoff`` (run record *Narrow outline*) and the extra-rules DRC shared
the machine with it, so it took longer than the 2 h 12 min of the 38c6ec4 run::

    synth: done in 34 s
    floorplan: done in 36 s
    place_global: done in 147 s
    place: done in 169 s
    cts: done in 226 s
    route_global: done in 287 s
    route: done in 1814 s
    final: done in 2027 s
    gds: done in 934 s

Every stage's database is the one of the 38c6ec4 run, the global route's and the final one
included (``59d1c7ea805d49bfe2e1``). The GDS has the same 11,754,337 records, and only the date
fields of the library header and 317 cell headers differ. Sign-off's figures and items are
those of the 38c6ec4 run, but for folder names, the RTL simulation's time and the lock, which
now holds the testbench and the reference model as well as the limits. The ``--record`` left
runs/signoff.csv unchanged.

Verdicts
--------

The sign-off run inside ``make signoff`` printed::

    PASS  drc          3 of 3 items passed, 3985 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The floorplan, scan structure, scan shift, scan case, clock report, kept corner (database and
GDS), current density and four-state reset checks passed.

``signoff run --release`` on the same database, with its own folder, printed::

    PASS  drc          3 of 3 items passed, 2279 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowbar_rsq: 30 passed; not applicable: frozen, rebuilt, levels, faults

It passed everything that ``make signoff`` passed, and ``record`` as well, which held the
figures to runs/signoff.csv (20 items). Its DRC noted that the kit's extra rules were not run,
since this is a release of over 10,000 cells, and ran 591 rules and the density rules.

The utilization row in signoff/pending is a key of the project's floorplan check, not an item
of the sign-off command, which measures no utilization of the L. The release run read the
pending list only in ``lock`` ("0 pending rows are not on the locked list") and passed, so its
verdict says nothing about that target. The target stays open: the floorplan check reads 45.7%
at placement against 52%. On the final database, which ``make signoff`` checks, the cells fill
55.5% (56.0% as the check counted in the release clone, before the union of halos).

*Extra DRC rules.* The release run leaves the kit's extra rules out, since the design has over
10,000 cells. We ran ``signoff run signoff/crowbar_rsq_extra_rules.toml --only drc`` on the
release GDS, with ``[decks] extra_rules = true`` and the locked limits unchanged. It printed::

    PASS  drc          3 of 3 items passed, 3319 s
    SIGNOFF PARTIAL crowbar_rsq_extra_rules (not signed off): 1 passed; not run: ...

It ran 863 KLayout rules and the density rules, and its six extra-rule runs each ended with
``Number of DRC errors for maximum rule set: 0``. No extra rule is broken, so none is open. The
run inside ``make signoff`` also ran 863 rules with the same six extra-rule runs, so a plain
sign-off run of this design already checks the extra rules. The make signoffs of 38c6ec4 and of
d2da2eb (at 8 and at 4 threads) ran the same 863 rules and found no marker. The extra rules stay
in ``make signoff`` as they were, and they are the longest part of its DRC: the largest of the
six runs alone took 2,800 s here (2,475 s in the 38c6ec4 run). The DRC of ``make signoff`` took
3,985 s, and the release run's without them 2,279 s, so they cost about 28 minutes on this
loaded machine.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
     - from
   * - drops at full load, one carrier 80% of the window behind
     - 0
     - 0
     - bench
   * - full-load throughput
     - 100%
     - 100%
     - bench
   * - release decision to first word
     - at most 6 cycles
     - 6
     - bench
   * - words after an ``eg_ready`` fall
     - at most 12
     - 2
     - bench
   * - core clock at slow with OCV, setup
     - 100 MHz
     - met, +0.535 ns (``bus_bank[3]`` to channel 0's bus clock gates)
     - slack
   * - hold
     - met at slow and fast
     - met in both modes at every corner, worst +0.108 ns (func) and +0.076 ns (shift) at fast
     - slack
   * - carrier inputs
     - 4.5 ns max, 1.0 ns min
     - setup +0.615 ns at slow, hold +1.472 ns at fast
     - OpenSTA on the release database with sign-off's SPEF
   * - egress outputs against ``eg_clk``
     - 4.0 ns setup, 1.0 ns hold
     - setup +1.408 ns at slow and +1.001 ns at fast, hold +1.390 ns at slow and +2.609 ns at
       fast
     - OpenSTA on the release database with sign-off's SPEF
   * - clocks
     - sign-off's clocks check
     - passes (25 items)
     - clocks
   * - skew of clk at slow
     - within 0.3 ns
     - 0.286 ns over 5,563 registers (insertion 3.542 to 3.828 ns)
     - ``make clock-report``
   * - clock-path slew
     - 0.2 ns (constraints)
     - no pin over at any corner in either mode, worst 0.190 ns of 14,382 at slow
     - ``make clock-report``
   * - slew and capacitance
     - the kit's limits
     - no pin over
     - electrical
   * - die area
     - at most 8,457,200 um²
     - 8,433,404 um²
     - goals
   * - utilization of the free L
     - 52%
     - 45.7% at detailed placement, 55.5% on the final database (46.2% and 56.0% as the floorplan
       check counted before the review of the narrow outline)
     - ``make floorplan-check``
   * - kept corner
     - empty
     - no row, cell, SRAM or Metal1 to Metal5 shape on the database or the GDS but fill
     - ``make kept-corner kept-corner-gds``
   * - static IR drop per rail
     - within 3%
     - 0.25% on VDD, 0.40% on VSS
     - ir
   * - DC electromigration
     - none
     - none (worst 21.8% of a limit, a Metal1 rail)
     - ``make current-density``
   * - DRC, LVS, antennas
     - clean
     - clean, the kit's extra rules included
     - drc, lvs, antenna
   * - cells
     - about 31,000 (the specification's bar: at most 62,000)
     - 31,994 logic cells
     - size
   * - scan
     - 16 chains, full scan, 25 MHz shift
     - 16 chains of 393 and 394 flops, all 6,302 flops; shift simulation passes
     - ``make scan-check scan-sim``
   * - power on the workload
     - none set
     - 87.0 mW at typical
     - power

Hand-off
--------

``make handoff handoff-check`` built the views from the release database and read them back.
OpenSTA on the netlist, sign-off's SPEF and the SDC met each of the twelve worst-slack figures of
the sign-off run to 0.0 ps (setup +0.5353 ns and hold +0.1077 ns in the functional mode, hold
+0.0761 ns in the shift mode, at their worst corners). The LEF and the three timing models have
the same 56 pins, and KLayout read the GDS with one top cell and a closed seal ring on every
metal. The manifest names commit 775d388 and the database's SHA-256 (``2025fcff4caf...``). Its
first build named the commit "with uncommitted changes", since ``make pad-list bond-diagram`` had
just rewritten two documents in the clone. They were restored and the manifest built again.
``make worst-paths`` wrote runs/worst_paths_*.txt again, byte for byte. The carrier and egress
port slacks in the table were read by OpenSTA on the 38c6ec4 run's final database, which is the
same file as the release database.

``make pad-list bond-diagram`` wrote doc/pads.rst and the bond diagram again from the release
database's pad ring: 80 bonded pins in pad order, no two wires crossing, longest wire 4,584 um
at pin 44 (``u_pad_iovss_7``). ``make unit-picture`` drew the picture above from the release
database; it is the same picture as the one drawn from the b1b12ad and d2da2eb databases.

What is open
------------

- Utilization at placement, 45.7% of the free L against 52% (55.5% on the final database). The
  array and channel widths set the base outline, and three outline attempts missed (run record
  *Outline attempts and the release controller's home*). The fourth, the narrow outline, came
  after the release (run record *Narrow outline*).
- The release controller has no placement region of its own.
- Three tree features that the specification lists as open: a non-default rule on the trunk,
  each SRAM clock pin on the leaf of its capture registers, and an egress branch of its own.
- The ECO's shift hold repair moves the tester's inputs and ``scan_en`` 0.4 ns early, an offset
  that rests on two runs, and the fitted clock RC rests on one run's extraction.
- Mutants 2, 5, 15 and 94 survive, design review S21 stands as a stated wait, the model finding
  ``FIX_FAIL_DRAIN`` is not reproduced within five minutes, and RTL comments break the team's
  style in places.

Since release 1.0
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (094dbab)
     - release 1.1 (775d388)
     - why
   * - ``make signoff`` verdict
     - SIGNOFF FAIL (26 passed)
     - SIGNOFF PASS (29 passed)
     - the closure that the README lists, in the rows below
   * - setup at slow
     - -1.589 ns
     - +0.535 ns
     - row 3 at the north edge, the bus registers at the channel mouths
   * - shift hold at slow
     - -0.834 ns
     - met (worst shift hold +0.076 ns at fast)
     - chain heads at their pads, the ECO's shift repair with early tester inputs
   * - clk skew at slow
     - 1.034 ns
     - 0.286 ns
     - the balance on the extraction, the clock pad rows, the tree step's repeaters
   * - clock-path pins over 0.2 ns
     - 109 (worst 0.681 ns)
     - 0 (worst 0.190 ns)
     - the same
   * - clock slew at typical
     - 150.69 ps
     - within 150 ps
     - clock gate copies of at most three registers
   * - slew and capacitance pins over
     - 15 and 7
     - 0 and 0
     - the ECO's limits over sign-off's slow factor, the buffer for drivers at the largest size
   * - IR drop, VDD and VSS
     - 0.30%, 0.43%
     - 0.25%, 0.40%
     - the layout of the closure
   * - power on the workload
     - 87.2 mW
     - 87.0 mW
     - the same
   * - utilization at placement
     - 46.3%
     - 46.2% (45.7% by the union of the halos)
     - unchanged outline
