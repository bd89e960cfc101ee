CROWBAR-RSQ
===========

CROWBAR-RSQ is a bonded-carrier resequencer in IHP SG13G2. It takes fragments from four
carrier modems and delivers their payloads to the network processor in sequence order.

Release notes
-------------

Release 1.0 is commit 094dbab. It holds the RTL with the forward restart of design review S5,
the scripted clock tree with its balance pass and the test clock muxes on branch level 4, the
ECO stage with its shift hold repair, and Metal4 blocked over the SRAMs for detailed routing.
Its ``make signoff`` built sealed, filled GDS, and ``make handoff`` built views from it that read
back clean. The chip is not signed off. DRC, LVS, antennas, IR drop, equivalence, crossings and the bench
pass, and the functional behaviour meets every bench target. Setup at slow misses by
1.589 ns on the release controller's bitmap set paths, shift hold at slow by 0.834 ns at the
scan chain heads, the clock slew at typical by 0.69 ps on four registers, and 15 slew and 7
capacitance pins are over. The run record *Release 1.0* gives every target with its figure.

The latest ``make signoff``, of 38c6ec4 from an empty build folder in a fresh clone, ended
SIGNOFF PASS, and every project check passed, the clock report included (run record *make
signoff of 38c6ec4 from an empty build folder*). The chip is signed off from a clean checkout.
It is not a release, since ``signoff run --release`` has not been run on it. Utilization at
placement stays pending at 46.2% of the free L against 52%.

.. toctree::
   :maxdepth: 2

   interface
   spec
   floorplan
   pads
   model_checking
   design_review
   integration
   checks
   handoff
