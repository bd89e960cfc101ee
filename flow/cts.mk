# The tree of clk is built by script ahead of the tree builder, which then takes only the carrier
# and SPI clocks' nets (its arguments are set there). The Liberty fanout limit of 8 holds on clock
# nets too, so its leaves take at most eight sinks and its root is buffered every 100 um.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl

# Port budgets count from the built tree, so the SDC is read again once the tree stands and timing
# is repaired then rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
