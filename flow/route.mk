# GLOBAL ROUTE
# Layer adjustments are set ahead of global routing only, so that the placer keeps the flat
# adjustment of the floorplan. The kit's SRAM abstracts carry antenna values, so the stock repair
# covers the nets into them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl

# With channel A's keep-out the overflow left after 12 extra iterations was 74 edges of one track
# each, in channel B where the release controller now lies, so the router gets 30. Whatever is
# left is judged before detailed routing starts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# With no overflow left, slew, capacitance and timing are repaired again on global route
# parasitics. Repaired on placement estimates only, the first routed database broke the slew
# limit by up to 4.3 ns and recovery by 5.2 ns on the reset tree and other long nets.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2

# DETAILED ROUTE
# After one round of repair at global route, 108 nets still broke the antenna rule once routed,
# so antennas are repaired after detailed routing too, and the fill cells, which would leave no
# room for diodes, go in after that. Decap cells are left out, since they break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ECO
# Slew, capacitance, setup and hold are repaired once more on sign-off's parasitics of the routed
# database, and hold in shift mode too, which the flow's constraints leave out.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/scripts/eco.tcl
# The stock flow drops the fill cell list after routing.
export ECO_FILL_CELLS = $(FILL_CELLS)
