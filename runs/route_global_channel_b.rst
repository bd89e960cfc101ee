Global route with channel B at 130 um
=====================================

With channel A kept free of placement (run *Global route with channel A kept free of
placement*), the release controller moved to channel B, and the global route of the adopted
floorplan still ended with overflow after 30 extra iterations: 69 edges in the first run and
97 with the Metal5 stripes 16 rows apart, all of one track, at channel B's mouth below the
kept corner and at its east end. Halving the Metal5 stripes raised Metal5's capacity by 8%
but did not move the overflow. The overflow lay where the controller's claims, the lanes'
write words for channel B and the bitmap's read multiplexers meet, so channel B was widened
from 110 um to 130 um. Channel B's mouth sets the core's height, which grew from 1496.88 um to
1527.12 um.

The trial ran in a work folder of its own from the same synthesized netlist, through the
clock tree to global route on 6 threads, without antenna repair.

.. list-table::
   :header-rows: 1

   * - figure
     - channel B 110 um
     - channel B 130 um
   * - global route overflow after 30 extra iterations (edges)
     - 97
     - 0 (6 after 10)
   * - wire length (m)
     - 7.30
     - 5.23
   * - setup after the tree, flow's two-corner report (ns)
     - \-0.30
     - +0.05
   * - hold buffers
     - 1,912
     - 1,199
   * - bitmap flops in channel B / egress strip / south strip
     - 363 / 399 / 200
     - 614 / 346 / 1
   * - synthesized cell area over the free L at the floorplan
     - 39.0%
     - 37.2%

Report lines of the trial::

    Metal3          922541        240930           26.12%             0 /  0 /  0
    Metal5         1458842        156148           10.70%             0 /  0 /  0
    TopMetal1         226779         10186            4.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5233060 um

With room in channel B the bitmap no longer reaches the south strip, its read multiplexers
stay between channel B and the egress strip, and the long wires that crossed the SRAM rows
are gone, which is where both the wire length and the setup slack came from. Channel B at
130 um is adopted. It costs about two points of utilization of the L, which stays pending.
