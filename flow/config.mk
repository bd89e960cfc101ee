FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = crowbar_rsq
export DESIGN_NICKNAME = crowbar_rsq
export PLATFORM = ihp-sg13g2

# VERILOG_FILES and SDC_FILE come from flow.mk.

# LIBERTY
# Timing uses the kit's views, as sign-off does. The platform's copies of the SRAM Liberty give
# A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169), and its standard
# cell and pad Liberty are an older revision (other pin capacitances, no dont_use on the pads).
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export PLATFORM_TCL = $(FLOW_DIR)/scripts/setup.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# WIRE PARASITICS
# Layer and wire RC fitted to the kit's extraction, with sign-off's capacitance spread per corner.
# This ORFS reads LAYER_PARASITICS_FILE in place of the platform's file. SET_RC_TCL is documented
# but read by no script. The stock detailed placement step still sources the platform's file.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
