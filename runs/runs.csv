run,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,standard cell area (um2),outcome
sram_liberty,3_4 resize,,,,,,,stopped by RSZ-0169: the platform's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF; the kit's views are used since
metal5_stripes,2_4 power grid,,,,,,,stopped by PDN-0179: Metal5 stripes over a Metal1 rail of the other net blocked its via stacks; stripes are centred in a row since
corner_rail,2_4 power grid,,,,,,,stopped by PSM-0069: the kept corner's Metal1 obstruction cut the rail on its row edge and three cells lost VSS; the corner starts 0.5 um above a row edge since
place_full_ring,3_5 detailed placement,-5.80,-77.8,-0.79,,,600958,placed at 31.1% of the free L with the core filling the pad ring
tie_at_sram,2_4 power grid,,,,,,,stopped by PSM-0069: ties split after the SRAMs were placed stood at the SRAM pins inside the SRAMs; ties are split unplaced since
place_array_core,3_5 detailed placement,-4.33,-154.0,-0.79,,,579225,placed at 43.4% of the free L with the core sized by the array; ideal clocks
cts_gated_leaves,4 clock tree,,,,,,,killed: SRAM clock pins went to their capture registers' leaves behind the capture clock gates; SRAMs join register leaves of the free-running clock since
cts_egress_repair,4 clock tree,-4.33,,-2.22,,,,killed: with both corners loaded the forwarded clock read 4.3 ns short of setup and 2.2 ns short of hold on the egress outputs and hold repair buffered them; the flow leaves them to the one-corner check since
cts_delay_removed,4 clock tree,0.06,0.0,0.05,,,673351,tree built but the floorplan step's remove_buffers had taken out the eg_clk delay cells; they are dont_touch since
cts_delay_kept,4 clock tree,-0.24,-1.1,0.05,,,676866,2147 hold buffers; egress outputs left to the one-corner check
grt_adjust_065,5 global route,,,,not cleared after 15 iterations,,,killed: 0.65 / 0.5 / 0.15 adjustments with an antenna diode at every SRAM pin and the tree's wide rules
grt_adjust_04,5 global route,,,,3646 after 10 iterations,,,killed: 0.4 / 0.3 / 0.15 adjustments with the wide rules dropped
grt_adjust_03,5 global route,,,,1180 after 15 iterations and 1632 after 20,,,killed: 0.3 / 0.2 / 0.05 adjustments
grt_repair_incremental,5 global route,,,,1283 after 12 iterations,,,killed: the incremental route after repair_design had not ended after 17 minutes with that overflow; repair at global route is skipped since
grt_allow_congestion,5 global route,-0.24,-1.1,0.05,1283 after 12 iterations,,676866,first route and recover-power route done with congestion allowed; 503 antenna violations took 1964 diodes and the incremental route after them had not ended after 30 minutes; stopped at the deadline with no 5_1_grt.odb
place_scan,3_5 detailed placement,1.21,,,,,677016,placed at 50.7% of the free L with 16 scan chains; worst slack outside the egress outputs (ideal clocks)
route_global_channel_a,5_1 global route,,,,542,,,"trial with channel A 170 um and B 90 um, with scan: overflow halved, not cleared; not adopted"
release_region,3_3 global placement,,,,,,,stopped: odb regions for the release controller in channel B and in the north strip gave GPL-0302 (negative free area) and then GPL-0305 or RSZ-2008
channel_a_open,5_1 global route,-0.80,,,520 after 12 iterations,,,trial C: TopMetal2 and ties along the pin edge but no keep-out in channel A
channel_a_keepout,5_1 global route,-0.30,-11.2,0.05,74 after 12 iterations,,,trial A: soft keep-out over the middle of channel A; the release controller moves to channel B; 1922 hold buffers; antenna repair's reroute had not ended after 20 minutes
channel_a_170_b_90,5_1 global route,,,,200 after 30 iterations,,,trial B: keep-out with channel A at 170 um and B at 90 um; stopped
keepout_30_iterations,5_1 global route,-0.30,-11.1,0.05,69 after 30 iterations,,,first route of the adopted floorplan; antenna repair's reroute stopped after 22 minutes
metal5_16_rows,5_1 global route,-0.30,,0.05,97 after 30 iterations,,,Metal5 stripes 16 rows apart: Metal5 capacity up 8% but the overflow at channel B's mouth stays
first_pass,6 sign-off,-6.35,-1313,-2.41,0,100 (density),804389,whole sign-off run: fails crossings grid antenna ir drc slack clocks electrical record; core grid not joined to the supply pads
pad_straps,6 sign-off,-3.42,,-2.15,0,see run record,818049,whole sign-off run started on routed sealed filled GDS: grid ir crossings pass; slack electrical clocks antenna lvs fail
seal_ring_fixed,6 sign-off,-3.42,,-2.15,0,11 rules (density and TopVia2),818049,first whole sign-off run to finish (route of pad_straps with the seal ring drawn to the die); lvs passes; slack electrical clocks antenna drc open
eco,6 sign-off,-1.93,-95.0,-1.24,0,"9 rules (density over the kept corner, GatPoly 14.81%, TopVia2 at one strap)",829100,whole sign-off run after the ECO on the routed database with own Activ and GatPoly fill: SIGNOFF OPEN; antenna lvs pass; slack electrical clocks drc open
eco_second,6 sign-off (slack clocks electrical antenna only),-5.01,-92.4,-2.32,,not run,,second ECO version on the fourth run's routed database: setup hold capacitance port skew and antennas worse than the first ECO and clock slew better (478 ps); reverted
eco_round2,6 sign-off (slack clocks electrical antenna only),-1.20,-5.72,-1.25,,not run,,second ECO round on sign-off's parasitics of the fourth run's final database with only the changed nets routed again: setup TNS -95.0 to -5.72; port skew and functional hold at slow pass; antennas pass; not part of make signoff yet
eco_round3,6 sign-off (slack clocks electrical antenna only),-2.09,-75.0,-1.25,,not run,,third round: eco_round2.tcl on the second round's own sign-off parasitics; functional hold passes but setup worse again at the release loop; not adopted
make_signoff,6 sign-off,-2.38,-127.6,-1.42,0,6 rules (windows over the kept corner),829620,make signoff from a clean checkout (first attempt stopped at the final stage's missing quote; resumed at commit 7b62467): SIGNOFF FAIL on record alone; drc slack clocks electrical open; lvs antenna ir grid gatesim pass; own checks pass
make_signoff_round2,6 sign-off (slack clocks electrical antenna only),-1.19,-19.5,-1.42,,not run,,make eco-round2 on the make signoff database: setup TNS -127.6 to -19.5; functional hold at slow and antennas pass; trial
fill_corner,6 sign-off (drc only),,,,,0,,the make signoff layout refilled with the kept corner filled (seal ring and both fills again from its streamed GDS): every DRC rule passes where AFil.g2 and M1Fil.h to M5Fil.h failed over the corner; kept-corner checks pass with fill counted apart
eco_stage,6 sign-off (slack clocks electrical antenna only),-1.43,-85.6,-1.55,,not run,,one ECO stage in make final on sign-off's own SPEF of the routed database with only the touched nets routed again (make signoff database copied; 2735 s at 4 threads): setup TNS -127.6 to -85.6; functional hold met at every corner; shift removal and port skew pass; shift hold -1.42 to -1.55 on 74 endpoints; antennas pass
outline_old_trial_a,5_1 global route,-2.00,-463.2,,0 after 25 iterations,,,trial on the merged release loop RTL with SRAM port cells and ties at the pin edges and the scripted clk tree on the old outline: setup after the tree -2.00 ns (own slow analysis) on the claim check's read; 6.97 m of wire; stopped after routing
release_home_north,3_3 global placement,,,,,,,the release controller's region at the east end of a 260 um north strip: RSZ-2008 in timing-driven placement; GPL-0305 with it off; FLW-0851 at a density of 0.45 (2427 um wide); region dropped
outline_attempt2_trial_c,5_1 global route,0.27,0.0,,0 after 15 iterations,,,shared halos in row 3 and channel B at 170 um (die 3482 by 2422 um): setup +0.27 ns at slow after global-route repair (own analysis; flow's two-corner report -0.28); 5.30 m of wire; 218 hold buffers; adopted
make_signoff_closure,6 sign-off,-0.183,-0.354,-1.627,0,0,805496,make signoff from a clean checkout of 333b76a resumed at the final stage with 2f49d94: SIGNOFF FAIL on crossings (entry added since; passes alone) and record; slack clocks electrical open; drc lvs ir antenna grid gatesim pass; func hold met; own checks pass but the clock report
make_signoff_closure_record,6 sign-off,-0.183,-0.354,-1.627,,0,805496,whole signoff run --record of the make_signoff_closure database with the crossing entry and the new feed points: SIGNOFF OPEN (26 passed; slack clocks electrical open); runs/signoff.csv rewritten
clock_trial_e,5_1 global route,0.057,0.0,-0.036,0,,,test clock muxes on the nearest buffer two levels below the top of clk's tree: clk 2.632 to 3.425 ns in func and 2.632 to 3.761 ns in shift at the tree step (placement estimate); 1368 hold buffers at the tree step; setup and hold from the flow's repair after global route
clock_trial_g,5_1 global route,0.057,0.0,0.050,0,,,trial E with the balance pass (2605 sg13g2_buf_2): clk 3.911 to 4.183 ns in func and 2.846 to 4.208 ns in shift at the tree step; 1527 hold buffers at the tree step
clock_trial_h,4 clock tree,-0.469,,0.050,,,,balance with the muxes on branch level 1: carrier registers 0.8 ns after clk's own in shift; not routed
clock_trial_i,4 clock tree,-0.472,,0.050,,,,balance with the muxes on branch level 4 (adopted): clk 3.903 to 4.197 ns in func and 3.358 to 4.755 ns in shift at the tree step; 1551 hold buffers; setup at the tree step before global route repair
release_1_0_attempt_1,5_2 detailed route,-1.337,-1.9,-0.131,0,107,,make signoff from a fresh clone at 0ed4aa5: detailed routing stalled at 107 violations after 14 iterations (Metal4 shorts with the SRAM supply pins inside bank 7); stopped by hand; setup and hold from the flow's repair after global route
release_1_0_attempt_2,6 partial sign-off,-1.589,-5.453,-0.834,0,0,,same clone at a5049a6 (final stage at 321e297) with Metal4 blocked over the SRAMs: floorplan to final database; route stage 2 h 12 min; GDS stopped at the time limit; signoff --only slack electrical clocks PARTIAL: setup -1.589 ns on 10 endpoints; func hold met; shift hold -0.834 ns at slow; clocks pass but slew at typ 150.69 ps; 15 slew and 7 capacitance pins over
eco_estimates_a,6 partial sign-off,-0.558,-1.215,-1.168,0,1,,final stage by hand on the release attempt's routed database with changed nets estimated from their global routes: setup from -1.589 to -0.558 ns and 15/7 slew/capacitance pins to 3/2; shift hold -1.168 ns; shift removal -0.255 ns; func hold -0.063 ns at fast; one Metal3 short with bank 6 and 2 antenna nets; not adopted
eco_estimates_c,6_1 ECO route,,,,,,,as trial A with the tester inputs at 0 ns in the shift view and a functional hold margin of 0.2 ns: 5342 cells changed and 10923 nets routed again; stopped by DRT-0352 (input route guides are congested)
eco_estimates_d,6_1 ECO route,,,,,4,,as trial A with a second route of the nets left with violations: the Metal3 short of net22292 with bank 6 stayed
release_1_0,signoff,-1.589,-5.453,-0.834,0,0,831251,make signoff of 094dbab from a fresh clone at NUM_CORES=8 in 267 min: SIGNOFF FAIL (26 passed; record failed; slack clocks electrical open); signoff run --release SIGNOFF FAIL (slack clocks electrical record); own checks pass but clock-report (clk skew 1.034 ns; 109 clock-path pins over 0.2 ns); hand-off views read back clean
clock_gate_groups,4 clock tree,0.060,,0.050,,,,clock gate copies drive at most 3 registers: worst register clock slew at typical 110.7 ps against 152.4 ps with groups of 4 on placement estimates; clk spread after balancing 0.442 ns against 0.373; adopted after release 1.0; not routed
floor_north,5_1 global route,0.048,0,0.051,0,,,row 3 under the core's north edge and chain heads nearest their pads; 4.58 m of global route wire against 5.12 m; the tree had no balance (the tree builder's long-wire repair stopped the balance walk)
make_signoff_703ec46,5_2 detailed route (stopped),-0.648,-0.648,0.001,0,,,make signoff of 703ec46 at NUM_CORES=12: balanced clk tree (5117 buffers) crept to 4.955 ns of insertion; irq output missed setup at global route; stopped and restarted at de78032
balance_step,5_1 global route,0.028,0,0.049,0,,,balance step 0.15 ns on the placed database of 703ec46: clk sinks 3.685 to 3.870 ns with 2008 balance buffers against 4.711 to 4.955 ns with 5117
outline_attempt3,5_1 global route,-1.453,,0.047,0,,,row 3 at the north edge and channel B's mouth at 120 um: 53.5% of the free L at placement; lanes 0 and 1 in the mouth and the release controller over the west and south strips; release loop missed setup by 1.45 ns at global route
make_signoff_de78032,5_2 detailed route (stopped),0.028,0,0.049,0,577,,make signoff of de78032 at NUM_CORES=12: detailed routing held at 577 violations after 15 iterations (397 on TopMetal1 over row 2; the crossbar write bus from channel B to channel A); global routing counted TopMetal1's 2.28 um tracks that only every other wire can use; stopped and restarted at 9085fce
make_signoff_9085fce,6_1 ECO route (unfinished),-0.981,,,0,,,"make signoff of 9085fce at NUM_CORES=12 (databases to the clock tree from 703ec46 and de78032): detailed routing 1722 s with 0 violations; partial sign-off of 5_route.odb: setup -0.981 ns on 4 endpoints, func hold met, clocks pass, clk skew 0.794 ns; the ECO's route held at about 171 violations after 30 iterations"
eco_route_six,6_1 ECO route (6 iterations),,,,,645,,final stage of 9085fce by hand on its routed database at 14 threads with the ECO's detailed routing held to 6 iterations: 645 violations over row 2 (337 TopMetal1; the crossbar's bus_data nets and the ECO's buffers on them)
xbar_mouths_a,5_1 global route,0.060,0,0.047,0,,810959,bus registers fixed at both channels' west ends for global placement (adopted): lanes in the west strip and the release controller in channel B east of the corner; -1.542 ns before repair; no bus bit over a bank
xbar_mouths_b,5_1 global route,0.087,0,0.053,0,,813673,as xbar_mouths_a but channel B's bus registers at the kept corner's south-east corner: -2.175 ns before repair; not taken
make_signoff_95fa715,6 final and sign-off,0.559,0,-0.310,0,0,817226,make signoff of 95fa715 from an empty build at NUM_CORES=12: detailed routing 1132 s with 0 violations; the ECO's route converged; SIGNOFF FAIL (25 passed; failed antenna (2 nets) clocks (stale pending row) record; open slack (shift hold -0.310 ns slow and -0.003 ns fast) electrical (1 pin 312.5 fF)); DRC and LVS clean
make_signoff_33c052c,6 final and sign-off,0.555,0,0.026,0,0,826476,make signoff in the clone of 95fa715 with the ECO stage of 386cf49 and the pending list of 33c052c (stages to detailed routing kept): SIGNOFF OPEN (28 passed; open electrical: 1 capacitance pin 309.4 fF); antennas clean after five rounds; own checks pass but the clock report (clk skew 0.800 ns; 29 tree pins over 0.2 ns)
eco_second_pass,6_1 ECO repair (by hand),,,,,,,final stage of a87f0c3 by hand on the routed database of 95fa715: a second shift hold pass after legalization found no violation; stopped before routing and dropped
eco_reestimate,6_1 ECO repair (by hand),,,,,,,final stage of 682a234 by hand: the second pass after estimate_parasitics and the extraction read again reported -0.806 ns and ended at its margin with no cell inserted; stopped and dropped
eco_diodes_off,6_1 ECO shift repair (by hand),,,,,,,antenna diodes taken off their nets during the repairs: 149 shift hold buffers against 83 but the worst carrier pad path unchanged (last delay cell at 105 fF in the repair's view); stopped and dropped
clock_rc_fit,6 final (by hand),,,,,,,clock wire RC of the placement estimate searched against sign-off's extraction on the final database of 33c052c: clk's sinks read 0.50 ns apart from the extraction's spread with 1.881 ohm and 0.19 fF per um and 0.24 ns with 0.5 and 0.17 (adopted in eba54af)
eco_balance_trial,6 final and partial sign-off,0.412,0,-0.213,,,,ECO stage of 45e9e9a by hand on the routed database of 33c052c: the balance on the extraction took clk's sinks from 0.874 to 0.172 ns in its own view and 0.335 ns extracted; electrical passed; shift removal -0.213 ns at rx1's reset synchronizer and shift hold -0.006 ns at slow
make_gds_45e9e9a,6 final and partial sign-off,0.364,0,0.025,0,,,make gds of 45e9e9a in a fresh clone at NUM_CORES=7: routed spread of clk in the ECO's view 0.308 ns against 0.874 for 33c052c; slack; electrical; clocks; routing and antenna passed; clk skew 0.422 ns extracted; 939 SPEF pins of the ECO's new nets unread (names shared with their buffers)
eco_legal_hold,6 final and partial sign-off,0.378,0,0.026,,,,ECO stage of 56f3d55 without the renaming by hand on the routed database of 45e9e9a: the second hold pass on the legal places found no violation; slack and electrical passed
eco_names_apart,6 final and partial sign-off,0.347,0,0.026,,,,as eco_legal_hold with the balance nets named apart from their buffers: no SPEF pin unread; slack; electrical and clocks passed; clk skew 0.448 ns at slow; 16 clock-path pins over 0.2 ns (worst 0.336 ns at the spi_sclk pad)
eco_long_net_repeaters,6 final and partial sign-off,0.312,0,0.054,,,,ECO stage of f8d281e by hand on the routed database of 45e9e9a with repeaters every 500 um on clk's long nets before the balance (adopted in d468c2a with the pads' buffers first): clk skew 0.275 ns at slow; slack; electrical and clocks passed; 8 clock-path pins over 0.2 ns (worst 0.433 ns at the spi_sclk pad)
make_signoff_d468c2a,6 final and sign-off,0.319,0,0.046,0,0,831843,make signoff in the clone of 45e9e9a with the ECO stages of 56f3d55 and d468c2a and the pending list of f8d281e (stages to detailed routing kept; final stage and sign-off at NUM_CORES=14): SIGNOFF PASS with 29 checks; clk skew 0.293 ns at slow; the clock report failed on 11 clock-path pins over 0.2 ns at slow
eco_mux_buffers,6 final and partial sign-off,0.319,0,-0.098,,,,ECO stage of e3d767d by hand on the routed database of 45e9e9a with an sg13g2_buf_8 at each test clock mux's output: clock-path pins over 0.2 ns at slow 7 in the functional mode and 3 in shift (11 and 9 without); clk skew 0.294 ns; but shift removal -0.098 ns at rx1's reset synchronizer at slow; not taken
clock_pad_rows_cts,4 cts,,,,,,,trial of 995fc85's scripts in a copy (stages to the tree step): two rows above row 3 under the clk and spi_sclk pads; pads' core sides 0.191 to 0.206 ns and test clock mux outputs 0.140 to 0.171 ns at placement estimates; the first try with the mux buffers ahead of the tree builder left the carrier and SPI trees unbuilt (CTS-0105)
clock_pad_rows_grt,5_1 grt,0.05,0,,0,,,same copy at global route: no overflow; setup as in the run of d468c2a in the flow's report
make_signoff_995fc85,6 final and sign-off,0.247,0,-0.260,0,0,840810,make signoff in a fresh clone of 995fc85 at NUM_CORES=7: SIGNOFF FAIL with 28 checks passed (shift hold at slow from scan_en to carrier 3's FIFO rows and the release controller; 87 endpoints); every own check passed; clock report: no clock-path pin over 0.2 ns (worst 0.197 ns); clk skew 0.353 ns at slow
eco_scan_en_offset,6 final and partial sign-off,,,-0.215,,,,ECO stage of ec601e3 (scan_en 0.4 ns early in the first shift pass) by hand on the routed database of 995fc85: the scan enables cleared; shift hold -0.215 ns at slow at eg_ready's synchronizer (5 endpoints); electrical and clocks passed
eco_no_repeaters,6 final and partial sign-off,0.116,0,0.048,,,,ECO stage of ec601e3 without the repeaters on clk's long nets by hand on the routed database of 995fc85: slack; electrical and clocks passed; clk skew 0.278 ns at slow; 11 clock-path pins over 0.2 ns at slow (worst 0.312 ns at the far ends of clktree_7_0's and clktree_8_0's nets); taken in 43645b4
tree_step_repeaters,6 final and partial sign-off,0.331,0,0.066,0,,,scripts of 43645b4 with repeaters every 500 um on clk's long nets at the tree step (before its balance) from the tree step on in a copy: slack and clocks passed; electrical failed on 2 logic pins over the slew limit at slow (2.569 ns against 2.507); clk skew 0.195 ns at slow; 1 clock-path pin over 0.2 ns (0.210 ns behind an sg13g2_buf_8 repeater); not taken in this session
make_signoff_43645b4,6 final and sign-off,0.116,0,0.048,0,1,836787,make signoff in the clone of 995fc85 with the ECO stages of ec601e3 and 43645b4 (stages to detailed routing kept; final stage and sign-off at NUM_CORES=8): SIGNOFF FAIL with 28 checks passed; DRC failed on one Metal2 density window (24.976% against 25%); clk skew 0.278 ns at slow; the clock report failed on 11 clock-path pins over 0.2 ns at slow (ten far ends of clk's longest upper nets and carrier 2's test clock mux input at 0.200 ns); hand-off views read back with no failure
metal2_gap_fill,GDS and DRC only,,,,,,,Metal2 gap fill on the GDS of the 43645b4 run: 254225 squares; the failing window from 24.976% to 31.435% of Metal2; signoff run --only drc passed every rule and failed only on the stale M2Fil.h pending row; taken in f5f22c0
make_signoff_f5f22c0,6 final and sign-off,0.451,0,0.027,0,0,827990,make signoff in the clone of the 43645b4 run with the tree step's repeaters (890e624) and the Metal2 gap fill (f5f22c0); stages from the tree step on: SIGNOFF FAIL with 27 checks passed; electrical failed on one nand3_1 net at 2.689 ns against 2.507; DRC clean but for the stale pending row; clk skew 0.331 ns at slow; 1 clock-path pin over (0.237 ns at a balance buffer on a net the ECO had routed again from 95 to 216 fF)
eco_short_net_balance,6 final and partial sign-off,0.535,0,0.076,,,,ECO stage of b1b12ad (no balance buffer on nets over 100 um; a buffer for drivers with no stronger size) by hand on the routed database of f5f22c0 at 4 threads: slack; electrical and clocks passed; clk skew 0.286 ns at slow; worst clock-path slew 0.190 ns; taken in b1b12ad
make_signoff_b1b12ad,6 final and sign-off,0.535,0,0.076,0,0,828448,make signoff in the clone of the f5f22c0 run with the ECO stage of b1b12ad (stages to detailed routing kept; final stage at NUM_CORES=4 and sign-off at NUM_CORES=8): SIGNOFF PASS with 29 checks passed; every own check passed; clk skew 0.286 ns at slow; no clock-path pin over 0.2 ns (worst 0.190 ns)
make_signoff_d2da2eb_empty_build,6 final and sign-off,0.535,0,0.076,0,0,828448,make signoff of d2da2eb in a fresh clone with build/ linked to an empty folder at NUM_CORES=8 (2 h 6 min): SIGNOFF PASS with 29 checks passed; every own check passed; every stage database (placement; tree step; detailed routing; final) the same as in the make signoff of b1b12ad; a second fresh clone at NUM_CORES=4 gave the same final database; clk skew 0.286 ns at slow; hand-off views read back within 0.0 ps
make_signoff_38c6ec4_empty_build,6 final and sign-off,0.535,0,0.076,0,0,828448,make signoff of 38c6ec4 (no limit buffer on clock nets; three comments mended) in a fresh clone with build/ linked to an empty folder at NUM_CORES=8 (2 h 12 min): SIGNOFF PASS with 29 checks passed; every own check passed; every stage database but the global route's the same as in the d2da2eb run; final database 59d1c7ea805d49bfe2e1 again
narrow_outline_trial1,3_5 detailed placement,,,,,,685241,narrow outline (metadata SRAM turned R270 on row 2's east end; core 2634.72 x 1576.26 um; south strip 50 um) at 4 threads: stopped by DPL-0033 after improve_placement moved every cell (DPL-0200; OpenROAD issue 10677 with the turned SRAM); 52.2% of the free L (union measure) after repair
narrow_outline_trial2,5_1 global route,0.055,0,,0,,685676,narrow outline with south strip 45 um and no improve_placement (core 2634.72 x 1572.48 um; die 3375 x 2422 um) at 4 threads: 52.5% of the free L at placement; setup at slow -1.260 ns before and +0.055 ns after the global route repair (base +0.056); no overflow; wire 5.15 m against 4.52 m
release_1_1,6 final and sign-off,0.535,0,0.076,0,0,828448,release 1.1: make signoff of 775d388 in a fresh clone with build/ linked to an empty folder at NUM_CORES=8 (2 h 46 min beside the narrow outline trials): SIGNOFF PASS with 29 checks; every own check passed; every stage database the same as in the 38c6ec4 run; signoff run --release SIGNOFF PASS with 30 checks (591 DRC rules); the kit's extra DRC rules (863 rules) found no marker; hand-off views read back within 0.0 ps
make_signoff_narrow_b73168a,6 final and sign-off,-0.148,-0.654,0.065,0,0,837652,make signoff OUTLINE=narrow of b73168a in a fresh clone with build/ linked to an empty folder at NUM_CORES=4: 52.5% of the free L at placement; SIGNOFF FAIL with 27 passed (setup at slow -0.148 ns on bank 0 read_valid to the egress; 22 slew pins on nets routed 4 to 11 times their span on Metal5); DRC (863 rules) and LVS clean; die 8174250 um2
release_1_2,6 final and sign-off,0.168,0,0.072,0,0,840546,release 1.2: make gds of a9691c8 in a fresh clone with build/ linked to an empty folder at NUM_CORES=8 and the steps of make signoff after make gds by hand at 3a75926 (bench and model only; the final stage would have run again since design.json is its input): SIGNOFF PASS with 29 checks; every own check passed with the scan checks on the final database; setup at slow +0.168 ns on irq; clk skew at slow 0.2996 ns; 46.2% of the free L at placement; global route setup -0.296 ns before the ECO
release_1_3_first,6 final and sign-off (stopped after slack),-0.060,-0.060,0.039,0,,,make gds of ff1c288 in a fresh clone with build/ linked to an empty folder at NUM_CORES=8 and make signoff of c5f210d with every stage kept: SIGNOFF FAIL on slack (setup at slow -0.060 ns from bank 1's read_valid to an egress clock gate; 1 of 14183 endpoints); three nets that the ECO routed again came back with 12 to 33% more wire capacitance than before it (10 to 32% more load than in the ECO's view); stopped after the slack check; global route setup +0.01 ns
release_1_3,6 final and sign-off,0.351,0,0.074,0,0,844944,release 1.3: make signoff of 58f4006 in the same clone (synthesis to detailed routing kept by their stamps; final stage with the ECO's second round and GDS run again): SIGNOFF PASS with 29 checks; every own check passed; setup at slow +0.351 ns; clk skew at slow 0.183 ns; 46.6% of the free L at placement; hand-off views read back within 0.1 ps
release_1_4,6 final and sign-off,0.324,0,0.073,0,0,845835,"release 1.4: make signoff of 5e9fde2 in a fresh clone with build/ linked to an empty folder at NUM_CORES=8, core rings 5 um apart: SIGNOFF PASS with 29 checks; every own check passed, make drc-recommended (TM2.bR) among them with no gap, against two on the afa26dc GDS; setup at slow +0.324 ns; clk skew at slow 0.175 ns"
