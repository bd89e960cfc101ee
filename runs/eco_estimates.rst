ECO estimates on the release layout
===================================

The partial sign-off of the release attempt's final database (commit 321e297) read setup
-1.589 ns at slow on ten bitmap set paths, while the ECO session that made that database had
ended at +0.200 ns in its own view. We read the worst path and its nets against the routed
database that the ECO started from, then ran the ECO stage again on that routed database with
two changes to its estimates. Every trial below read the routed database and sign-off's
parasitics of the release attempt's route stage, ran the final stage by hand at 6 threads in a
work folder of its own, and was judged by ``signoff run --only
slack,electrical,clocks,routing,antenna`` with its own ``--out``.

Cause
-----

The worst path runs from ``set_seq[8]`` through three ``sg13g2_buf_2`` cells named
``fanout22xxx``, each driving 0.43 to 0.53 pF, into ``bitmap[737]/D``. None of these buffers is
in the routed database. The ECO's ``repair_design`` inserted them to mend 47 fanout
violations, and the session judged their new nets on placement estimates. The nets join
channel B to the strip north of bank row 4, and the routes go round the SRAMs, since Metal4 is
blocked over them and the macros close Metal1 to Metal3::

    net        pins  HPWL (um)  routed (um)  estimate (fF)  extracted (fF)
    net22381      9        468         2163            108             482
    net22293      5       1001         2121            202             434
    net22292      5        606         2467            127             534
    net13352      2        479         1679             95             340
    net22318      5        557         1426            118             248

The estimates are the flow's placement estimates with its fitted layer RC, the extracted
figures sign-off's slow SPEF of the final database.

The shift hold misses have the opposite sign. In the ECO's shift view every endpoint had at
least +0.055 ns after its repair, and sign-off then read -0.834 ns at a chain head's scan input
(321e297) and -1.168 ns in the trials below. On the trials' final database a placement estimate
gave the chain head's fanout net (``fanout22443``, 8 loads) 0.422 pF against 0.224 pF
extracted, so the session saw a slow edge and a late arrival at the scan input that the routed
net does not have. The same ECO shift emulation on the final database with sign-off's SPEF
reads exactly sign-off's -1.168 ns, so the constraints agree and the estimates differ.

Trials
------

.. figure:: eco_estimates_a.png

   Trial A's final database by unit (``make unit-picture``). The release controller (red)
   lies north of bank row 4 and along channel B. The short of ``net22292`` is at bank 6's
   west edge, where the row meets the kept corner (x 1285 um, y 1570 to 1578 um).


.. list-table::
   :header-rows: 1

   * - trial
     - change to the ECO
     - ECO view at its end
     - sign-off at slow (partial)
   * - 321e297
     - none (placement estimates for changed nets)
     - setup +0.200, hold +0.100, shift hold +0.056 ns
     - setup -1.589 (10 endpoints), shift hold -0.834, removal met, func hold met; 15 slew and
       7 capacitance pins; routing and antenna pass in release 1.0, which rebuilt the same
       database
   * - A
     - changed nets estimated from their global routes (``estimate_parasitics -global_routing``
       before the SPEF is read, the incremental route opened after the repairs)
     - setup +0.202, hold -0.082, shift hold -0.082 ns
     - setup -0.558 (4 endpoints, ``pointer[1]`` to ``claim_valid[3]``), shift hold -1.168,
       shift removal -0.255, func hold -0.063 at fast; 3 slew and 2 capacitance pins; one
       Metal3 short of ``net22292`` with bank 6's west edge; 2 antenna nets
   * - B
     - A, and the cells that the shift repair changed (128) kept from the setup repair after it
     - as A
     - identical to A (same wire length and figures), so the setup repair had not touched them
   * - C
     - A, with the tester's inputs taken at 0 ns in the shift view and a functional hold margin
       of 0.2 ns
     - setup +0.201, hold -0.082 ns
     - none: 75 functional hold buffers, 5,342 cells changed and 10,923 nets routed again, 80
       antenna nets, and detailed routing stopped with ``[ERROR DRT-0352] Input route guides are
       congested``

   * - D
     - A, and each net that the router left with a violation after the antenna rounds loses its
       wires and is routed once more
     - as A
     - the route after it kept 4 violations, all of them the same short of ``net22292``;
       sign-off not run

The Metal3 short lies where bank 6's west edge meets the kept corner (x 1285 um), which leaves
no gap for a route from the north strip down to channel B's mouth.

Conclusion
----------

Estimates from the global routes took setup from -1.589 to -0.558 ns and the slew and
capacitance pins from 15 and 7 to 3 and 2, but left a short that a second route of its net did
not clear, two antenna nets, and worse shift hold. Neither estimate predicts a changed net to better than about a factor of two here,
in either direction, and a margin large enough to cover that (trial C) swamped the router. The
stage keeps its placement estimates. What is left is either an extraction after the ECO's own
route with a second repair, which the stage does not do, or fewer nets across row 4, which is
the release controller's home of the floorplan.

Not run: DRC, LVS and the other sign-off groups on the trials' databases.
