ROOT ?= $(CURDIR)
FLOW_WORK := $(ROOT)/build/crowbar_rsq
FLOW_RESULTS := $(FLOW_WORK)/results
export STAMP_DIR := $(FLOW_WORK)/stamps

# OUTLINE=narrow builds the outline with the metadata SRAM out of row 3 (CROWBAR-RSQ floorplan).
export OUTLINE ?= base
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FLOW_SDC ?= $(ROOT)/flow/constraints/crowbar_rsq_flow.sdc
CELL_AREA_ESTIMATE ?=
SCAN_REPLACE_TCL ?= $(ROOT)/flow/scripts/scan_replace.tcl
SCAN_STITCH_TCL ?= $(ROOT)/flow/scripts/scan_stitch.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(RTL_FILES)" \
  SDC_FILE=$(FLOW_SDC) \
  CONSTRAINTS_SDC=$(FLOW_SDC) \
  CELL_AREA_ESTIMATE=$(CELL_AREA_ESTIMATE) \
  SCAN_REPLACE_TCL=$(SCAN_REPLACE_TCL) \
  SCAN_STITCH_TCL=$(SCAN_STITCH_TCL)

STAGE = STAGE_SETTINGS="$(RTL_FILES) $(FLOW_SDC) $(CELL_AREA_ESTIMATE)" $(ROOT)/flow/stage.sh
# Trial settings given on the command line reach the floorplan's stamp, and every later stage
# follows from it.
FLOORPLAN_STAGE = STAGE_SETTINGS="$(RTL_FILES) $(FLOW_SDC) $(CELL_AREA_ESTIMATE) $(CHANNEL_WIDTHS) $(CHANNEL_A_PORT_BAND) $(MAX_ROUTING_LAYER) $(OUTLINE)" $(ROOT)/flow/stage.sh
FLOW_SCRIPTS = $(ROOT)/flow/scripts
# From placement on, a stage's stamp covers the stamp of the stage before it, which is the rule's
# prerequisite, and config.mk ahead of its own inputs.
LATER_STAGE = $(STAGE) $@ $(FLOW_RESULTS)/$(1) $(STAMP_DIR)/$< $(ROOT)/flow/config.mk

.PHONY: synth floorplan place_global place cts route_global route final gds floorplan-check unit-picture

# SYNTHESIS
synth:
	@rm -f $(FLOW_RESULTS)/clock_period.txt
	@$(STAGE) synth $(FLOW_RESULTS)/1_synth.odb \
	  $(ROOT)/flow/config.mk $(ROOT)/flow/synth.mk $(FLOW_SCRIPTS)/synth.tcl $(RTL_FILES) $(FLOW_SDC) \
	  -- $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, PADS, MACROS, POWER GRID
floorplan: synth
	@$(FLOORPLAN_STAGE) floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC) $(ROOT)/flow/config.mk $(ROOT)/flow/floorplan.mk \
	  $(ROOT)/flow/pads.tsv $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pads.tcl \
	  $(FLOW_SCRIPTS)/tracks.tcl $(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/post_floorplan.tcl \
	  $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/ties.tcl \
	  $(FLOW_SCRIPTS)/keepout.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/post_pdn.tcl $(FLOW_SCRIPTS)/pad_straps.tcl \
	  $(FLOW_SCRIPTS)/channel_a_keepout.tcl $(FLOW_SCRIPTS)/sram_ports.tcl $(FLOW_SCRIPTS)/xbar_mouths.tcl \
	  $(FLOW_SCRIPTS)/unit_cells.tcl $(FLOW_SCRIPTS)/supply.tcl $(SCAN_REPLACE_TCL) \
	  -- $(SHELL) -ec '$(ORFS) do-2_1_floorplan; \
	    cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb; \
	    $(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

# PLACEMENT
place_global: floorplan
	@$(call LATER_STAGE,3_3_place_gp.odb) $(ROOT)/flow/place.mk $(SCAN_STITCH_TCL) \
	  $(FLOW_SCRIPTS)/layer_rc.tcl $(FLOW_SCRIPTS)/place_gp_post.tcl \
	  -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: place_global
	@$(call LATER_STAGE,3_place.odb) $(ROOT)/flow/place.mk $(FLOW_SCRIPTS)/supply.tcl \
	  -- $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
cts: place
	@$(call LATER_STAGE,4_cts.odb) $(ROOT)/flow/cts.mk $(FLOW_SCRIPTS)/cts_pre.tcl \
	  $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/cts_post.tcl \
	  -- $(ORFS) do-4_1_cts do-4_cts

# ROUTING
route_global: cts
	@$(call LATER_STAGE,5_1_grt.odb) $(ROOT)/flow/route.mk $(FLOW_SCRIPTS)/grt_pre.tcl \
	  -- $(ORFS) do-5_1_grt

route: route_global
	@$(call LATER_STAGE,5_route.odb) $(ROOT)/flow/route.mk \
	  -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO AND FINAL DATABASE
# Sign-off extracts the routed database first, into a folder of its own, and the ECO reads its
# SPEF files. The ECO runs as the hook of the stock fill step, whose metal fill the kit's script
# adds to the GDS instead. The supply feed points are not an input, because make power-sources
# writes them from the final layout. As an input they made the ECO run again in the checks that
# follow make signoff.
# The extraction reads design.json, but not its bench, specification, model, goal or lineage, so
# the stage hashes a copy without them. A bench change then leaves the routed ECO as it is.
# A second round, the hook of the final report, repairs again on sign-off's extraction of the
# first round's database. The hook is set here, not in route.mk, which the routing stages read.
ECO_PARASITICS = $(FLOW_WORK)/route_parasitics
ECO_FINAL_PARASITICS = $(FLOW_WORK)/fill_parasitics
DESIGN_LAYOUT = $(FLOW_WORK)/design_layout.json

final: route
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  [design.pop(key) for key in ("bench", "spec", "model", "goal", "lineage")]; \
	  print(json.dumps(design, indent=1, sort_keys=True))' $(ROOT)/design.json > $(DESIGN_LAYOUT)
	@$(call LATER_STAGE,6_final.odb) $(ROOT)/flow/route.mk \
	  $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/eco_final.tcl \
	  $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/grt_pre.tcl $(FLOW_SCRIPTS)/net_names.tcl \
	  $(ROOT)/signoff/crowbar_rsq.toml $(ROOT)/signoff/crowbar_rsq.limits.toml $(DESIGN_LAYOUT) \
	  -- $(SHELL) -ec 'NET_NAMES_DB=$(FLOW_RESULTS)/5_route.odb openroad -exit -no_splash -threads 1 \
	      $(FLOW_SCRIPTS)/net_names.tcl; \
	    signoff run signoff/crowbar_rsq.toml --only parasitics -D results=$(FLOW_RESULTS) \
	      -D odb=$(FLOW_RESULTS)/5_route.odb --out $(ECO_PARASITICS) -j $(NUM_CORES); \
	    ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics $(ORFS) do-6_1_fill do-6_1_fill.sdc; \
	    signoff run signoff/crowbar_rsq.toml --only parasitics -D results=$(FLOW_RESULTS) \
	      -D odb=$(FLOW_RESULTS)/6_1_fill.odb --out $(ECO_FINAL_PARASITICS) -j $(NUM_CORES); \
	    PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/eco_final.tcl ECO_FINAL_SPEF_DIR=$(ECO_FINAL_PARASITICS)/parasitics \
	      $(ORFS) do-6_final.sdc do-6_report'

# The kit's seal ring and metal fill are added to the streamed layout in its top cell. The kit's
# Activ and poly fill runs for over half an hour on a die of this size, so an own tiled fill of
# the same pattern replaces it. The same script fills the Metal2 gaps between routes that the
# kit's fill leaves.
# Both fills cover the kept corner as well, because the kit's 800 um density windows over it have
# no waiver. The corner's routing blockages keep cells and wires out of it, not fill.
# sealring.py hands its width to the PCell's Y axis and its height to X, so the die's height
# goes in as width. Passed the other way, the ring crossed the core on a die wider than tall.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

gds: final
	@$(call LATER_STAGE,6_final.gds) $(FLOW_SCRIPTS)/fill.py \
	  -- $(SHELL) -ec '$(ORFS) do-gds; \
	    cd $(FLOW_RESULTS); \
	    read width height < <(awk "/^UNITS/ { units = \$$4 } /^DIEAREA/ { print \$$7 / units, \$$8 / units }" 6_final.def); \
	    $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	      -rd input=6_final.gds -rd output=6_final_sealed.gds; \
	    $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=6_final_filled.gds -rd no_activ \
	      6_final_sealed.gds; \
	    klayout -b -r $(FLOW_SCRIPTS)/fill.py -rd input=6_final_filled.gds -rd output=6_final_own.gds; \
	    mv 6_final_own.gds 6_final.gds; rm 6_final_sealed.gds 6_final_filled.gds'

# PLACEMENT BY UNIT
UNITS_DB ?= $(FLOW_RESULTS)/3_place.odb
UNITS_PNG ?= $(FLOW_WORK)/reports/units.png

unit-picture: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(UNITS_DB)),place)
	cd $(ROOT) && UNITS_DB=$(UNITS_DB) UNITS_OUT=$(FLOW_WORK)/reports/units.txt UNITS_DEF=$(FLOW_WORK)/reports/units.def \
	  openroad -exit -no_splash -threads 1 -log $(FLOW_WORK)/logs/units.log $(FLOW_SCRIPTS)/units.tcl
	cd $(ROOT) && klayout -b -r $(FLOW_SCRIPTS)/layout_image.py -rd src=$(FLOW_WORK)/reports/units.def \
	  -rd units=$(FLOW_WORK)/reports/units.txt -rd out=$(UNITS_PNG) -rd width=1200 \
	  -rd corner="$$(cat $(FLOW_WORK)/reports/kept_corner.txt)"

# FLOORPLAN RULES
# Global placement still overlaps blockage edges, so the rules are held against the legal placement.
FLOORPLAN_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

floorplan-check: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(FLOORPLAN_CHECK_DB)),place)
	cd $(ROOT) && FLOORPLAN_CHECK_DB=$(FLOORPLAN_CHECK_DB) openroad -exit -no_splash -threads 8 \
	  -log $(FLOW_WORK)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl
