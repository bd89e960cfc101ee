export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1

# Every port sits on a placed bond pad, so ORFS skips the global placement without IOs. Chains
# are therefore stitched by location after the full global placement, and the SRAM port cells,
# fixed for it, are freed then.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_gp_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply.tcl

# improve_placement in this OpenROAD takes a turned macro for an upright one (OpenROAD issue
# 10677). Beside the narrow outline's turned metadata SRAM it moved every cell of the design into
# new segments and left 292 overlaps, so the narrow outline legalizes without it.
ifeq ($(OUTLINE),narrow)
export ENABLE_DPO = 0
endif
