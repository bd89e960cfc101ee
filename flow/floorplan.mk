export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pads.tcl
export PAD_LIST = $(FLOW_DIR)/pads.tsv
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER ?= TopMetal2
export REMOVE_ABC_BUFFERS = 1

# The SRAMs are placed by script at the end of the floorplan step, and the stock macro placer
# step is skipped (flow.mk copies its database through). Tie cells are shared there too, since
# the stock repair gives every flop without a reset a tie of its own.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export TAPCELL_TCL = $(FLOW_DIR)/scripts/keepout.tcl

# Scan flops are swapped in ahead of the power grid, on which scan_replace crashes.
export PRE_PDN_TCL = $(SCAN_REPLACE_TCL)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/post_pdn.tcl
