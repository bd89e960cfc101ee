CROWBAR-RSQ hand-off
====================

CROWBAR-RSQ is delivered as a complete die, ``crowbar_rsq``, in IHP SG13G2. Its 88 pads
surround ``crowbar_core``, which holds nine SRAM macros. The views that a package, board or
system team needs are written from the final database and the sealed and filled layout.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` and writes a manifest last. It
reads ``6_final.odb`` and ``6_final.gds`` from the flow's results and the parasitics of
sign-off's run on that database, so ``make signoff`` comes first. A single view is built by
naming its file, for example ``make build/handoff/crowbar_rsq_fast.lib``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - built from
   * - ``crowbar_rsq.gds``
     - sealed and filled layout, copied unchanged
     - layout
   * - ``crowbar_rsq.lef``
     - abstract of the die (``write_abstract_lef``), pins on the pad openings and every
       occupied layer blocked
     - database
   * - ``crowbar_rsq.v``
     - netlist without supplies and without physical-only cells
     - database
   * - ``crowbar_rsq_pg.v``
     - netlist with supply connections and every cell
     - database
   * - ``crowbar_rsq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the die in the functional mode (``write_timing_model``)
     - database, SPEF of the same corner, functional constraints
   * - ``crowbar_rsq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's parasitics of the corner, copied unchanged
     - sign-off's ``parasitics/``
   * - ``crowbar_rsq_func.sdc``, ``crowbar_rsq_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``flow/constraints``
   * - ``handoff.txt``
     - manifest
     - all of the above

The physical-only cells left out of ``crowbar_rsq.v`` are those without signal pins (fill,
I/O filler, corner and supply pads) and those of a physical-only class (bond pads). Antenna
diodes stay in both netlists.

Each corner takes the flow's Liberty list for that corner, which is the one that timing
repair and sign-off read.

.. list-table::
   :header-rows: 1

   * - corner
     - core
     - I/O
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 °C
   * - typ
     - 1.20 V
     - 3.3 V
     - 25 °C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 °C (the kit's fast SRAM view is at -55 °C)

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads only its own corner. With several
corners loaded, the fast model takes the slow corner's clock-to-output delay and hides hold
misses. The clocks are propagated through the built tree, and the corner's SPEF is read
after the constraints. The constraints are a copy of the functional mode without
``set_driving_cell``, because ``write_timing_model`` counts the clock port's driver into every
arc. The board's drivers belong to the model's user, and the pins show the pad input
capacitance.

Parasitics
~~~~~~~~~~

Sign-off extracts the final layout once for each corner, with maximum RC at slow, minimum RC
at fast and nominal RC at typical, and writes the result to ``parasitics/`` in its folder.
Each SPEF view is a copy of that corner's file, so the netlist, the SPEF and the SDC time
as sign-off timed the layout.

.. list-table::
   :header-rows: 1

   * - view
     - sign-off's file
   * - ``crowbar_rsq_slow.spef``
     - ``slow_1p08V_125C.spef``
   * - ``crowbar_rsq_typ.spef``
     - ``typ_1p20V_25C.spef``
   * - ``crowbar_rsq_fast.spef``
     - ``fast_1p32V_m40C.spef``

Sign-off must have run on the same database. The timing models are written with these files
too. The platform's OpenRCX rules hold a single nominal model, so we no longer extract our
own SPEF.

Constraints
~~~~~~~~~~~

The SDC files are copies of the sign-off modes. Any ``source`` is replaced by the file it
reads, so each file stands alone.

Manifest
~~~~~~~~

``handoff.txt`` names the commit, the database and the layout with their SHA-256, and how the
SPEF was made. It then lists every view with its size in bytes, its SHA-256 and its source,
which for a SPEF is sign-off's file.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``HANDOFF_ODB``
     - ``build/crowbar_rsq/results/6_final.odb``
     - database
   * - ``HANDOFF_GDS``
     - ``build/crowbar_rsq/results/6_final.gds``
     - layout
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - views and manifest
   * - ``HANDOFF_WORK``
     - ``build/crowbar_rsq/handoff``
     - logs, the model constraints and the record of the sources
   * - ``HANDOFF_PARASITICS``
     - ``signoff``
     - ``estimate`` for an unrouted database
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/crowbar_rsq``
     - sign-off's folder, whose ``parasitics/`` the SPEF views copy
   * - ``HANDOFF_THREADS``
     - 4
     - threads of each OpenROAD session

Failures
~~~~~~~~

A target fails when its database, layout, constraints or one of sign-off's SPEF files are
missing, when a tool exits with an error or prints one, and when a view comes out empty.
Views are written under a temporary name and renamed when complete, so a failed target leaves
no file behind. The manifest is removed whenever a view is rebuilt, so it exists only for a
complete set. A missing source stops the build before any view built from it is touched.
When another database, layout, parasitics setting or sign-off folder is named, the views of
the previous one are removed before the first new view is written, so the folder never mixes
two sources.

Early views
~~~~~~~~~~~

A placed database has no wires and no sign-off parasitics. With ``HANDOFF_PARASITICS=estimate``
the SPEF is the placement estimate from the platform's layer RC instead, and the manifest
says so. Before clock tree synthesis the propagated clock runs through the unbuffered clock
net, so the model's clock insertion delay is tens of nanoseconds. Early views serve trials
of the targets and of the integration scripts only.

Read-back
---------

``make handoff-check`` reads each view again with a tool other than the one that wrote it.
It reads the views as they stand and builds none, so it is usually called as ``make handoff
handoff-check``. The three checks all run, and the target fails when any of them reports a
miss, cannot read a line of a tool's result, or finds a view, a sign-off file or a figure
missing. Results and logs go to ``build/crowbar_rsq/handoff/check/``.

For release 1.0 (commit 094dbab) the views were built from that run's database and every item
passed: the twelve worst-slack figures agreed with sign-off's to 0.0 ps, the LEF and the three
timing models have the same 56 pins, and the GDS has one top cell and a closed seal ring on
every metal (run record *Release 1.0*). The views of the last two sign-off runs (run records
*make signoff with the clock balanced on the extraction* and *make signoff with the clock pad
rows*) read back in the same way with no failure.

.. list-table::
   :header-rows: 1

   * - key
     - views
     - read by
     - passes when
   * - ``handoff_setup_MODE_CORNER``, ``handoff_hold_MODE_CORNER``
     - netlist, SPEF, SDC
     - OpenSTA (``sta``)
     - the worst slack lies within 10 ps of sign-off's
   * - ``handoff_signoff_database``, ``handoff_signoff_sdc_MODE``
     - manifest
     - the comparison
     - sign-off's ``report.json`` lists the manifest's database and the views' constraint files
       with the same SHA-256
   * - ``handoff_spef_CORNER``
     - SPEF
     - the comparison
     - the view equals sign-off's file byte for byte
   * - ``handoff_manifest``
     - manifest
     - the comparison
     - the SPEF line names sign-off's parasitics
   * - ``handoff_pins_lef``, ``handoff_pins_crowbar_rsq_CORNER.lib``
     - LEF, each timing model
     - OpenROAD
     - every model has the LEF's pins with the same directions, and no other pin
   * - ``handoff_gds_top``
     - GDS
     - KLayout
     - ``crowbar_rsq`` is the one top cell
   * - ``handoff_gds_seal_boundary``, ``handoff_gds_seal_LAYER``
     - GDS, LEF
     - KLayout
     - the seal ring is there and fits the LEF's die

Timing
~~~~~~

OpenSTA links ``crowbar_rsq.v`` and reads the mode's SDC view and then the corner's SPEF view,
one session for each of the six modes and corners. Around the SDC the session sets what
sign-off sets: propagated clocks, on-chip variation analysis with the SDC's 5% derates, and
recovery, removal and clock gating checks. The Liberty is the one that sign-off reads, which
is the platform's standard-cell library and the kit's I/O and SRAM views of the corner. The
flow and the timing models read the kit's standard-cell library, a later revision, so the
read-back swaps that one file.

The worst setup and hold slack of the session are compared with ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns`` in sign-off's ``report.json``, where the corner carries
sign-off's name (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``). The session's
figure is the worst slack over all checks of its kind, so recovery, removal, gating and port
paths count as well. A miss by more than 10 ps means that the views no longer describe the
layout that sign-off judged.

Sign-off writes ``report.json`` only when its whole run ends, about an hour after its timing.
With ``HANDOFF_SIGNOFF_FIGURES=timing`` the figures are instead the worst slack in sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, which agree with ``report.json``. Those
reports name no database, so ``handoff_signoff_database`` and ``handoff_signoff_sdc_MODE`` are
then printed as not checked.

The SPEF reader looks names up with the network's hierarchy divider, so the session takes the
SPEF's own ``*DIVIDER`` while it reads the file. The number of drivers left without full
parasitics is printed on an ``INFO`` line and not judged. Sign-off's SPEF names some nodes that neither netlist holds (OpenSTA
warning 1652), and sign-off's own session reads it with the same warnings.

Pins
~~~~

OpenROAD reads the platform's technology LEF, ``crowbar_rsq.lef`` and the three timing models
in one session and lists the pins of each. Buses in the models are compared bit by bit, as the
LEF names them. The supply pins are inputs in both views.

Layout
~~~~~~

KLayout reads ``crowbar_rsq.gds``. The flow's ``gds`` stage places the kit's ``sealring`` cell
in the top cell, sized to the die, and the ring is recognised by its layers:

- one ``EdgeSeal.boundary`` box (39/4) on exactly the die of ``crowbar_rsq.lef``,
- a closed ring of ``EdgeSeal.drawing`` (39/0) and of each metal from ``Metal1`` to
  ``TopMetal2`` within 60 um of the die edge.

The kit draws the metal ring 32.2 um inside the die edge.

Bad views
~~~~~~~~~

``make handoff-check-selftest`` runs after ``make handoff-check`` and gives each check a copy
with one fault. The selftest fails unless each copy fails with the key below.

.. list-table::
   :header-rows: 1

   * - fault
     - key
   * - ``irq`` turned to an input in ``crowbar_rsq_slow.lib``
     - ``handoff_pins_crowbar_rsq_slow.lib``
   * - a second top cell in the GDS
     - ``handoff_gds_top``
   * - both ``EdgeSeal`` layers cleared
     - ``handoff_gds_seal_boundary``, ``handoff_gds_seal_EdgeSeal``
   * - ``setup_slack_func_slow_1p08V_125C_ns`` 20 ps higher
     - ``handoff_setup_func_slow``
   * - ``hold_slack_shift_fast_1p32V_m40C_ns`` removed
     - ``handoff_hold_shift_fast``
   * - a line that is not a key and a value in the result of ``func`` at ``typ``
     - ``handoff_timing_func_typ``

Three settings serve the checks alone.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``HANDOFF_CHECK``
     - ``build/crowbar_rsq/handoff/check``
     - results and logs
   * - ``HANDOFF_SIGNOFF_REPORT``
     - ``build/signoff/crowbar_rsq/report.json``
     - sign-off's figures
   * - ``HANDOFF_SIGNOFF_FIGURES``
     - ``report``
     - ``timing`` to take the slack from sign-off's timing reports
