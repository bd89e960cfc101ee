Global-route timing against routed sign-off timing
==================================================

On the clean ``make signoff`` run (run record *make signoff from a clean checkout*) the worst
setup endpoint, ``u_core.u_release.present_reg/D`` of the release controller, read +0.28 ns
on the global route database and -3.49 ns on the routed database with sign-off's extraction.
The flow's repair at global route worked from the same parasitics as the first figure. We looked for the cause in
the wire parasitics, replaced the platform's layer RC with values fitted to the kit's
extraction, and timed the same databases again.

Method
------

Every figure below comes from OpenROAD sessions on copies of that run's databases (work folder
``build/study``, not committed), timed as sign-off times ``func`` at ``slow_1p08V_125C``: the
platform's standard-cell Liberty, the kit's I/O Liberty and sign-off's copies of the SRAM views,
``flow/constraints/crowbar_rsq_func.sdc`` with its derates, propagated clocks, on-chip variation,
and recovery, removal and clock-gating checks. On ``6_final.odb`` with sign-off's slow SPEF these
sessions gave sign-off's own setup slack on all 15,207 of its endpoints to within 0.1 ps.

Three parasitic sources were compared:

- ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``, with the platform's
  ``setRC.tcl`` (old) and with ``flow/scripts/layer_rc.tcl`` (new);
- ``5_route.odb`` with the flow's own extraction ``5_route.spef`` scaled to sign-off's slow
  corner (``*C_UNIT 1.12 PF``). The flow's ``6_final.spef`` scaled the same way equals sign-off's
  slow SPEF line for line apart from its date, since both use the kit's OpenRCX rules and the
  LEF's via resistance, so this is sign-off's extraction of the routed database;
- ``6_final.odb`` with sign-off's slow SPEF.

The ECO of the ``final`` stage lies between ``5_route.odb`` and ``6_final.odb``: it resized and
added cells and routed their nets again, and moved the worst path to another start point. The
global route database carries none of this, so the RC model is judged against ``5_route.odb``,
whose netlist differs from global route only by the router's antenna diodes. The comparison with
the final database is given as well, and there the ECO dominates.

Cause
-----

Global route placed the wires as the detailed router later did. On the final database's worst
path (``pointer_plus_one[4]_reg`` to ``present_reg``) its 18 data nets were 9,187 um long at
global route and 8,521 um routed, on the same layers, with 4,450 um of it on Metal5. Their
capacitance was not:

=================  =======  =======  =======  ========  ========  ==========
net                length   length   Metal5   C old     C new     C routed
                   grt um   routed   routed   fF        fF        fF (slow)
=================  =======  =======  =======  ========  ========  ==========
``net13914``       1,346    1,293    873      143.6     293.2     340.6
``_15452_``        828      774      559      86.5      180.2     185.0
``net12969``       1,490    1,400    894      165.5     318.2     340.1
``net12966``       2,563    2,315    760      349.2     507.0     483.3
``_17047_``        216      211      208      18.8      50.2      56.1
``net10570``       346      328      321      30.4      79.4      77.9
all 18             9,187    8,521    4,450    1,106.7   1,914.1   1,905.6
=================  =======  =======  =======  ========  ========  ==========

Total resistance of these nets was close already (9.9 kohm old, 10.0 kohm routed), but only
because two errors of the platform's file cancel there: Metal2 and Metal3 at 2.5 and 1.5 ohm/um
against 0.44 extracted, and every via at a tenth of the LEF's resistance (2 ohm for Via1 to Via4,
0.4 and 0.22 ohm for the top vias, against 20, 4 and 2.2 ohm).

The loss has three parts:

- Metal5 at 0.086 fF/um in the platform's file, against 0.21 fF/um extracted. The long nets of
  the release controller run on Metal5, driven by ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
  ``sg13g2_inv_1``, whose slew and delay follow the load closely.
- Sign-off extracts its slow corner at 1.12 times nominal capacitance (0.88 at fast), while the
  flow used one nominal set for both corners.
- The other layers' capacitance is within 11% of the extraction. TopMetal1 and TopMetal2 have no
  entry and fall back to the tech LEF (0.111 and 0.090 fF/um, against 0.111 and 0.110
  extracted), and carry little of the path.

Changing one thing at a time on the global route database, against the routed database's worst
100 endpoints (slack error = global route minus routed, mean):

=======================================================  ============  =================
global route parasitics                                  mean error    ``present_reg``
=======================================================  ============  =================
platform ``setRC.tcl``                                   +2.06 ns      +0.28 ns
platform file, Metal5 capacitance 0.2105 fF/um only      +0.73 ns      -2.69 ns
platform file, vias 20 ohm only                          +2.00 ns      +0.19 ns
fitted values, nominal capacitance                       +0.57 ns      -2.81 ns
fitted values, slow capacitance 1.12 times               -0.14 ns      -3.85 ns
routed, sign-off's extraction                            0             -3.49 ns
=======================================================  ============  =================

Metal5's capacitance alone accounts for two thirds of the loss, and the slow corner's
capacitance spread for most of the rest.

Fitted values
-------------

``scripts/layer_rc_lengths.tcl`` writes each net's routed length per layer and via count with
``report_wire_length``, and ``scripts/layer_rc_fit.py`` fits total capacitance and total
resistance of each net in a SPEF against them (least squares, no negative values, nets of 20 um
and longer). On ``6_final.odb`` and sign-off's slow SPEF, read at its nominal unit::

    23094 nets of 20 um or more
    layer        length um   ohm/um    fF/um
    Metal1               0   0.0000   0.0000
    Metal2          809275   0.4431   0.1665
    Metal3         1703161   0.4415   0.2002
    Metal4          492533   0.4305   0.1867
    Metal5         1104342   0.4369   0.2105
    TopMetal1        83130   0.0000   0.1113
    TopMetal2        22628   0.0000   0.1097
    via             289636    20.00 ohm
    capacitance: rms error 25.8% of the mean net

The same fit on ``5_route.odb`` with the flow's extraction gives resistance within 0.5% and
capacitance within 4% of these, except TopMetal2 (0.099 fF/um).
Resistance of the top metals is below what the fit resolves and is taken from the rules'
``RESOVER`` (0.011 and 0.0055 ohm/um), as is Metal1's (0.6875 ohm/um). Metal1 carries no routed
wire, and its capacitance is the LEF's area and edge figure times 2.1, the mean ratio of fit to
LEF on Metal2 to Metal5. The wire RC used before routing is the length-weighted mean over the
routed signal nets (2.125 ohm/um and 0.192 fF/um with vias spread over the length) and over the
clock tree nets (1.881 ohm/um and 0.190 fF/um). Each value carries its derivation in the file.

A fit of the same SPEF against global route lengths instead gave lower capacitance on every
layer (Metal2 0.119 fF/um), because global route overstates short nets, and read +0.50 ns mean
error on the same 100 endpoints, so the routed-length fit was kept.

The flow reads the file through ``LAYER_PARASITICS_FILE`` in ``flow/config.mk``. ORFS documents
``SET_RC_TCL``, but no script of this ORFS reads it. In an ORFS load of ``5_1_grt.odb``
(``make run`` with the project's configuration), the file is sourced after the SDC and
``report_layer_rc -corner slow`` shows (the path relative to the checkout)::

    source flow/scripts/layer_rc.tcl
        Metal5 |        4.37e-04 |         2.36e-04
     TopMetal1 |        1.10e-05 |         1.25e-04
          Via1 |       2.00e-02

with 1.85e-04 pF/um on Metal5 at the fast corner.

Result
------

Worst 100 setup endpoints of the routed database (sign-off's extraction), slack -3.49 to
-1.23 ns:

======================  =========  ==============  =========  =========  =========================
global route RC         mean       mean absolute   maximum    rms        ``present_reg``: grt / routed
======================  =========  ==============  =========  =========  =========================
platform ``setRC.tcl``  +2.063 ns  2.063 ns        3.775 ns   2.104 ns   +0.284 / -3.491 ns
``layer_rc.tcl``        -0.142 ns  0.172 ns        0.541 ns   0.209 ns   -3.847 / -3.491 ns
======================  =========  ==============  =========  =========  =========================

Worst 100 setup endpoints of sign-off's timing of the final database, slack -2.38 to -0.64 ns:

======================  =========  ==============  =========  =========  =========================
parasitics              mean       mean absolute   maximum    rms        ``present_reg``: est. / final
======================  =========  ==============  =========  =========  =========================
platform ``setRC.tcl``  +1.852 ns  1.852 ns        4.348 ns   2.084 ns   +0.284 / -2.382 ns
``layer_rc.tcl``        -0.257 ns  0.824 ns        1.949 ns   0.884 ns   -3.847 / -2.382 ns
routed, before the ECO  -0.028 ns  0.827 ns        2.284 ns   0.978 ns   -3.491 / -2.382 ns
======================  =========  ==============  =========  =========  =========================

The sessions' own lines::

    global route, setRC.tcl        worst slack max -0.072   tns max -0.224
    global route, layer_rc.tcl     worst slack max -3.847   tns max -599.636
    routed, sign-off extraction    worst slack max -3.491   tns max -398.125
    final, sign-off SPEF           worst slack max -2.382   tns max -127.585

Over all 12,995 setup endpoints the mean absolute error against the routed database fell from
0.39 to 0.13 ns. Against the final database the new estimate is no better in mean absolute
error than the routed database itself: what remains there is the ECO, which no global route
estimate can foresee.

Open points
-----------

- The target of about 0.3 ns is met on mean (-0.14 ns), mean absolute (0.17 ns) and rms
  (0.21 ns) error, but not on the maximum: 22 of the 100 endpoints are off by more than 0.3 ns
  (19 pessimistic at global route, 3 optimistic, up to 0.38 ns) and one by 0.54 ns
  (``g_bank[4].u_bank_port.sram_address[0]_reg``, from the egress read pointer, pessimistic).
- The estimate's own worst 100 share 88 endpoints with the routed worst 100, but some read up to
  2.5 ns worse than routed, and TNS reads -600 against -398 ns. Two causes were seen: nets that
  global route takes around congestion (``_22247_`` at 2,448 um against 1,153 um routed, 482 um
  of it on TopMetal1), and long Metal5 wires with few neighbours (``net10574``, 942 um, 105 fF
  routed against 235 fF estimated). A per-layer figure can follow neither.
- No flow run has been made with the new values. Placement, the clock tree and repair at global
  route will now see 2.5 times the capacitance on Metal5, and 1.12 times more on every layer at
  slow, so more buffering and area are expected. The effect on sign-off timing is not known.
- Hold and the fast corner (0.88 times capacitance) were not compared with sign-off.
- The stock detailed placement step sources the platform's ``setRC.tcl`` itself, after the
  project's file. ``flow/scripts/handoff_spef.tcl`` and ``scripts/clock_report.tcl`` still
  source the platform's file, and ``scripts/placed_timing.tcl`` sets no wire RC before its
  placement estimate.
- The ECO reads ``5_route.spef`` at nominal capacitance for its slow corner, 12% below
  sign-off's slow extraction.
- The flow times with the kit's standard-cell Liberty and sign-off with the platform's copy.
  With the kit's views the global route session read -0.143 ns worst slack and the routed one
  -3.595 ns at ``present_reg``, about 0.1 ns worse than the figures above.
