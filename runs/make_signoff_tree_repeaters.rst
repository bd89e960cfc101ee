make signoff with the tree step's repeaters and the Metal2 gap fill
==================================================================

The make signoff of 43645b4 failed on one Metal2 density window, and its clock report on 11
clock-path pins. Two changes followed. 890e624 puts an ``sg13g2_buf_16`` repeater every 500 um
on every clock net longer than that at the tree step, before the balance, with no smaller buffer
allowed, and f5f22c0 adds our own Metal2 fill in the gaps that the kit's fill leaves. We pulled
both into the clone of the 43645b4 run, where every stage up to placement was kept, and ran
``make final`` and then ``make signoff`` at ``NUM_CORES=8``.

Metal2 fill
-----------

The kit's fill steps its squares from one origin per gap. In the window that failed, 117,448 um2
of the free Metal2 area could still hold a 1 um square after the kit's fill, mostly in the
routed cell rows, where Metal2 read 17% and fill 2 to 4%. ``fill.py`` now fills those gaps with
1 um squares at the 0.42 um fill space in four passes, each fitting its grid to every gap that
the last one left. The die is cut into 50 um tiles, because the first version worked on one gap
polygon with millions of holes and had not ended after 20 minutes.

On the 43645b4 layout, ``signoff run --only drc`` passed every rule, and its only failure was the
pending row of M2Fil.h, which no longer matched anything::

    metal_fill.py: 254225 Metal2:filler squares added in crowbar_rsq, 324 s
    FAIL  drc          3 of 4 items passed, 2874 s
            fail pending/rule/M2Fil.h: nothing fails under the pending row crowbar_rsq:drc:rule/M2Fil.h: remove the row

.. list-table::
   :header-rows: 1

   * - window (2400, 800) to (3200, 1600)
     - Metal2 drawn
     - Metal2 fill
     - total
   * - 43645b4, kit's fill
     - 19.806%
     - 5.170%
     - 24.976%
   * - with the gap fill
     - 19.806%
     - 11.630%
     - 31.435%

The window figures were read with a KLayout script on the GDS. The script then moved into
``fill.py`` (f5f22c0), which gave the same 254,225 squares in the GDS step of this run.

Fed the sealed GDS of the 43645b4 run before the kit's fill, ``fill.py`` stops and writes no
output::

    fill.py: 6_final_sealed.gds has no Metal2 fill yet; the kit's metal fill runs first

The fill trial has no layout picture, since it changes no placement or routing.

The run
-------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree step
     - ``Inserted 26 buffers in 12 nets`` (RSZ-0048); the tree step's database holds all 26 on clock nets, all ``sg13g2_buf_16``, 18 named ``wire`` and 8 named ``max_length`` (read from the database after this run); balance 2.803 to 3.470 ns before its passes
   * - detailed routing
     - 0 violations
   * - final stage (ECO)
     - balance on the extraction 3.398 to 3.710 ns, then 3.627 to 3.809 ns after eight passes and 1,029 buffers; setup +0.373 ns and hold +0.094 ns at the end in the ECO's view
   * - ``signoff run``
     - SIGNOFF FAIL, 27 passed; failed: drc (the stale pending row only), electrical

.. image:: make_signoff_tree_repeaters.png
   :width: 100%

The final database by unit, in the colours of the run record *make signoff with the clock pad
rows*.

::

    SIGNOFF FAIL crowbar_rsq (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _41238_/B 2.689 ns (at most 2.507), _41232_/Y 2.687 ns (at most 2.507)
            fail pending/rule/M2Fil.h: nothing fails under the pending row crowbar_rsq:drc:rule/M2Fil.h: remove the row
    CLOCK REPORT FAIL: 1 clock-path pins over 0.2 ns
      over  0.237 ns  clktrim_63820974/A

.. list-table::
   :header-rows: 1

   * - item
     - 43645b4
     - f5f22c0
   * - setup WNS at slow, functional mode
     - +0.116 ns
     - +0.451 ns
   * - hold WNS, functional mode, slow / typical / fast
     - +0.183 / +0.109 / +0.059 ns
     - +0.045 / +0.038 / +0.027 ns
   * - hold WNS, shift mode, slow / typical / fast
     - +0.048 / +0.109 / +0.059 ns
     - +0.045 / +0.038 / +0.027 ns
   * - slew pins over (electrical)
     - none
     - 2 (one net)
   * - DRC
     - M2Fil.h, one window
     - clean; the stale pending row fails
   * - clk skew at slow (clock report)
     - 0.278 ns
     - 0.331 ns (3.669 to 4.000 ns)
   * - clock-path pins over 0.2 ns at slow, functional / shift
     - 11 / 10
     - 1 / 1 (0.237 ns)
   * - power on the workload
     - 89.4 mW
     - 87.2 mW
   * - standard cell area
     - 836,787 um2
     - 827,990 um2

LVS, IR, antennas, routing and every other sign-off check passed, and so did the own checks
other than the clock report.

Diagnosis
---------

The slew pins are one 400 um net from an ``sg13g2_nand3_1`` in bank 0's port. The ECO listed it
at 2.72 ns from its first report to its last. repair_design judged the net by its placement
estimate and found nothing to do, the ECO's resize of leftover drivers found no stronger nand3
in the kit, and the 20% slew margin of 890e624 could not help, since the net was over before
any repair.

The clock pin is a balance buffer that the ECO put at the far end of ``clktree_5_3``'s net. The
net crosses row 2, from channel A to channel B. It read 95 fF in the extraction that the ECO
started from, and 216 fF after the ECO had routed it again with the new pin. Its far end then
read 0.237 ns of slew, the buffer took 0.310 ns, and the release controller and register
sinks behind it became the latest at 4.000 ns. The ECO had judged that branch from a placement
estimate of the new net, and read the tree at 3.627 to 3.809 ns.

ECO trial
---------

b1b12ad changes the ECO stage alone. The balance on the extraction puts no buffer on a net that
spans more than 100 um and goes on to the nodes below it, so no long routed clock net is routed
again. A driver over a limit that the kit has in no stronger size gets an ``sg13g2_buf_4``
beside it for its loads. The slew margin goes back to 10%.

We ran that stage by hand on this run's routed database and its extraction at 4 threads, then
sign-off's slack, electrical and clocks checks and the clock report at slow::

    Clock balance: pass 7, clk sinks from 3.525 to 3.766 ns
    PASS  slack        42 of 42 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  clocks       25 of 25 items passed, 121 s
    clk registers                        5563 pins  insertion  3.542 to  3.828 ns  skew  0.286 ns
    clock-path slew                     14382 pins  worst  0.190 ns  limit 0.200 ns  over 0

Setup read +0.535 ns and hold +0.076 ns. Five drivers got a buffer, the nand3 and four scan
flops of the crossbar's bus. The trial was not run through DRC, LVS or the other checks. Its final database has no picture here, because the make signoff that followed rebuilt it byte for byte, and that run's record shows it. The
make signoff of b1b12ad, with the final stage at ``NUM_CORES=4`` as in the trial, follows in the
run record *make signoff of the ECO's short-net balance*.
