CROWBAR-RSQ hand-off
====================

CROWBAR-RSQ is delivered as a complete die, ``crowbar_rsq``, in IHP SG13G2. Its 88 pads
surround ``crowbar_core``, which holds nine SRAM macros. The views that a package, board or
system team needs are written from the final database and the sealed and filled layout.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` and writes a manifest last. It
reads ``6_final.odb`` and ``6_final.gds`` from the flow's results and the parasitics of
sign-off's run on that database, so ``make signoff`` comes first. A single view is built by naming its file, for example
``make build/handoff/crowbar_rsq_fast.lib``.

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
too. The platform's OpenRCX rules hold a single nominal model, so the project no longer
extracts its own SPEF.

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
net, so the model's clock insertion delay is tens of nanoseconds. Early views serve trials of the targets and of the
integration scripts only.
