# GLOBAL ROUTE
# Layer adjustments are set ahead of global routing only, so that the placer keeps the flat
# adjustment of the floorplan. The kit's SRAM abstracts carry antenna values, so the stock repair
# covers the nets into them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl

# With channel A's keep-out the overflow left after 12 extra iterations was 74 edges of one track
# each, in channel B where the release controller now lies, so the router gets 30. Whatever is
# left is judged before detailed routing starts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# With overflow left, the incremental route after repair_design had not ended after 17 minutes,
# so timing is repaired after the tree only, and antennas get one round.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1

# DETAILED ROUTE
# Fill goes in ahead of detailed routing, without decap cells, which break M1.b on this kit. With
# the rows full no diode fits after routing, so antennas are repaired at global route only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/drt_pre.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
