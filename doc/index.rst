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

Release 1.1 is commit 775d388, and the chip is signed off. It is the design of the make signoff
of 38c6ec4, built again from an empty build folder in a fresh clone: ``make signoff`` ended
SIGNOFF PASS with every project check passed, and the final database is the same file. Since
release 1.0 the closure brought setup at slow from -1.589 to +0.535 ns, shift hold at slow from
-0.834 ns to met, clk's skew at slow from 1.034 to 0.286 ns, and the slew, capacitance and clock
slew misses to none. ``signoff run --release`` on the same database ended SIGNOFF PASS
with 30 checks. The kit's extra DRC rules found no marker on the release GDS.
Utilization at placement stays pending at 45.7% of the free L against 52%. The run record
*Release 1.1* gives every target with its figure.

Release 1.3 is commit 58f4006, and its layout is signed off. ``POINTER`` reads 0 while the
pointer is unset again after the only accepted header of a start was taken back, and the ECO
stage repairs a second time on sign-off's extraction of its first round's database. The layout
was built from an empty build folder at ff1c288, whose first sign-off missed setup at slow by
0.060 ns, and ``make signoff`` of 58f4006 in the same folder ran the final stage again with the
second round: SIGNOFF PASS with 29 checks, and every project check passed. Setup at slow is met
by 0.351 ns and clk's skew at slow is 0.183 ns. Utilization at placement stays pending at 46.6%
of the free L, and the egress drain rate of one record per 33 cycles is listed pending as a
miss. The run record *Release 1.3* gives every target with its figure.

Release 1.4 is commit 5e9fde2, and its layout is signed off. The VDD and VSS core rings stand
5 um apart instead of 4 um, so their 10 um TopMetal2 sides meet the kit's recommended space
beside wide lines (TM2.bR), which sign-off's deck does not run and ``make drc-recommended`` now
measures. ``make signoff`` of 5e9fde2 from an empty build folder ended SIGNOFF PASS with 29
checks, and every project check passed. Setup at slow is met by 0.324 ns and clk's skew at
slow is 0.175 ns. Utilization at placement and the egress drain rate stay pending. The run
record *Release 1.4* gives every target with its figure.

After release 1.1 the narrow outline, built with ``make OUTLINE=narrow``, turns the metadata
SRAM onto row 2's east end so that the die is 3.1% smaller and the cells fill 52.5% of the free
L at placement (run record *Narrow outline*). Its first ``make signoff`` missed setup at slow by
0.148 ns, the slew limit on 22 pins and clk's skew target, so the default build makes the base
outline.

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
