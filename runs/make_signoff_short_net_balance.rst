make signoff of the ECO's short-net balance
===========================================

b1b12ad changes the ECO stage alone (run record *make signoff with the tree step's repeaters and
the Metal2 gap fill*). We pulled it into the clone of the f5f22c0 run, where every stage up to
detailed routing was kept because its inputs had not changed. ``make final`` ran the final
stage at ``NUM_CORES=4``, as in the ECO trial, and ``make signoff`` then ran the GDS, the whole
sign-off and the own checks at ``NUM_CORES=8``. The final database came out byte for byte the
same as the trial's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree step to detailed routing (890e624, at 8 threads)
     - 226, 256 and 1,539 s
     - 18 ``sg13g2_buf_16`` repeaters on clock nets; no overflow; 0 routing violations
   * - final stage (extraction of the routed database and the ECO, at 4 threads)
     - 2,802 s
     - balance on the extraction 3.398 to 3.710 ns, then 3.525 to 3.766 ns after eight passes and 985 buffers; five drivers with no stronger size buffered; setup +0.247 ns and hold +0.093 ns at the end in the ECO's view
   * - ``signoff run``
     - 3,079 s for DRC, the longest check
     - SIGNOFF PASS

.. image:: make_signoff_short_net_balance.png
   :width: 100%

The final database by unit: lanes 0 to 3 in blue, cyan, green and light green, the crossbar and
bank ports orange, the metadata port brown, the release controller red, the egress violet, SPI
and registers pink, clock cells black and the rest grey.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        42 of 42 items passed, 109 s
    PASS  clocks       25 of 25 items passed, 162 s
    PASS  drc          3 of 3 items passed, 3079 s
    SIGNOFF PASS crowbar_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - 43645b4
     - f5f22c0
     - b1b12ad
   * - verdict
     - FAIL (drc)
     - FAIL (electrical, stale drc row)
     - PASS, 29 checks
   * - setup WNS at slow, functional mode
     - +0.116 ns
     - +0.451 ns
     - +0.535 ns (the crossbar's ``bus_bank[3]`` to channel 0's bus clock gates)
   * - hold WNS, functional mode, slow / typical / fast
     - +0.183 / +0.109 / +0.059 ns
     - +0.045 / +0.038 / +0.027 ns
     - +0.220 / +0.157 / +0.108 ns
   * - hold WNS, shift mode, slow / typical / fast
     - +0.048 / +0.109 / +0.059 ns
     - +0.045 / +0.038 / +0.027 ns
     - +0.215 / +0.141 / +0.076 ns
   * - slew and capacitance pins over
     - none
     - 2 (one net)
     - none
   * - DRC
     - M2Fil.h, one window
     - clean
     - clean
   * - clk skew at slow (clock report)
     - 0.278 ns
     - 0.331 ns
     - 0.286 ns (3.542 to 3.828 ns)
   * - clock-path pins over 0.2 ns, any corner and mode
     - 11 at slow
     - 1 at slow
     - none; worst 0.190 ns at slow
   * - IR drop, VDD / VSS
     - 0.26% / 0.42%
     - 0.25% / 0.40% (4.78 mV)
     - 0.25% / 0.40% (4.78 mV)
   * - power on the workload
     - 89.4 mW
     - 87.2 mW
     - 87.0 mW
   * - standard cell area
     - 836,787 um2
     - 827,990 um2
     - 828,448 um2

The clock report passed at every corner in both modes::

    clk registers                        5563 pins  insertion  3.542 to  3.828 ns  skew  0.286 ns
    clock-path slew                     14382 pins  worst  0.190 ns  limit 0.200 ns  over 0

The floorplan, scan, scan shift, kept corner (database and GDS), current density and reset
checks passed. The final database fills 56.0% of the free L, and the worst current density is
21.8% of the limit on a Metal1 rail. ``make worst-paths``, ``make handoff`` and ``make
handoff-check`` ran on this database after the sign-off.

What this run does not show
---------------------------

The run reused the stages up to placement from the fresh clone of 995fc85 (``NUM_CORES=7``),
the tree step to detailed routing of 890e624 (``NUM_CORES=8``) and ran the final stage at 4
threads. We expected the router's result to depend on its thread count, and a ``make signoff``
from an empty ``build/`` had not been run on b1b12ad. The later one of d2da2eb, at 8 threads,
gave this final database byte for byte (run record *make signoff of d2da2eb from an empty build
folder*). The ECO's view read hold at +0.093 ns where sign-off read +0.076 ns at fast in the
shift mode. Utilization at placement stays at 46.2% of the free L, against 52%.
