ROOT ?= $(CURDIR)
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(FLOW_WORK)/handoff
HANDOFF_PARASITICS ?= signoff
HANDOFF_SIGNOFF ?= build/signoff/crowbar_rsq
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SIGNOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_SIGNOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SIGNOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/handoff.txt
HANDOFF_SCRIPTS = $(ROOT)/flow/scripts
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/crowbar_rsq, .gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-source

handoff: $(HANDOFF_MANIFEST)

# SOURCES
# The views depend on a record of the database, layout and sign-off folder they are built from,
# so that naming another database rebuilds them even where it is older than the views. Every
# source must exist before the record changes, and the views of the previous sources are then removed,
# so that the folder never mixes two databases.
HANDOFF_SOURCE = $(HANDOFF_WORK)/source.txt
handoff_source_text = $(abspath $(HANDOFF_ODB)) $(abspath $(HANDOFF_GDS)) $(HANDOFF_PARASITICS) \
  $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(abspath $(HANDOFF_SIGNOFF)))

handoff-source:

$(HANDOFF_SOURCE): handoff-source | $(HANDOFF_ODB) $(HANDOFF_GDS) \
  $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(HANDOFF_SIGNOFF_SPEF))
	@mkdir -p $(@D)
	@echo "$(handoff_source_text)" | cmp -s - $@ || \
	  { rm -f $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST); echo "$(handoff_source_text)" > $@; }

$(sort $(HANDOFF_ODB) $(HANDOFF_GDS)):
	@echo "handoff: $@ does not exist" >&2
	@exit 1

# RECIPES
# Each view is written under a temporary name and renamed once it is complete, and the
# manifest is removed first, so that a failed run leaves neither a partial nor an old view
# behind, nor a manifest that no longer matches the folder. A run fails on any error the tool
# reports, even where it still exits with 0.
handoff_partial = $@.partial

define handoff_start
	@rm -f $@ $(handoff_partial) $(HANDOFF_MANIFEST)
	@mkdir -p $(@D)
endef

define handoff_finish
	@test -s $(handoff_partial) || { echo "handoff: $@ came out empty" >&2; rm -f $(handoff_partial); exit 1; }
	@mv $(handoff_partial) $@
endef

handoff_log = $(abspath $(HANDOFF_WORK))/$(@F).log

define handoff_openroad
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/$(@F).run
	@echo "handoff: $(@F) from $(HANDOFF_ODB)"
	@cd $(HANDOFF_WORK)/$(@F).run && \
	  { HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_OUTPUT=$(abspath $(handoff_partial)) $(1) \
	    openroad -exit -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/$(2) > $(handoff_log) 2>&1 && \
	  ! grep -q '^\[ERROR\|^Error' $(handoff_log); } || \
	  { tail -n 20 $(handoff_log) >&2; echo "handoff: $(@F) failed, see $(handoff_log)" >&2; \
	    rm -f $(abspath $(handoff_partial)); exit 1; }
	$(handoff_finish)
endef

# The corner's Liberty list is taken from the flow's configuration, as the flow reads it.
handoff_liberty = $(shell MAKEFLAGS= make -s --no-print-directory -f $(ROOT)/flow/config.mk \
  --eval='handoff-liberty: ; @echo $$($(1)_LIB_FILES)' handoff-liberty)
HANDOFF_LIBERTY_slow = SLOW
HANDOFF_LIBERTY_typ = TYP
HANDOFF_LIBERTY_fast = FAST

# LAYOUT
$(HANDOFF_DIR)/crowbar_rsq.gds: $(HANDOFF_GDS) $(HANDOFF_SOURCE)
	$(handoff_start)
	@echo "handoff: $(@F) from $(HANDOFF_GDS)"
	@cp $(HANDOFF_GDS) $(handoff_partial)
	$(handoff_finish)

$(HANDOFF_DIR)/crowbar_rsq.lef: $(HANDOFF_ODB) $(HANDOFF_SOURCE) $(HANDOFF_SCRIPTS)/handoff_lef.tcl
	$(call handoff_openroad,,handoff_lef.tcl)

# NETLISTS
$(HANDOFF_DIR)/crowbar_rsq.v: $(HANDOFF_ODB) $(HANDOFF_SOURCE) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl
	$(call handoff_openroad,HANDOFF_POWER=0,handoff_netlist.tcl)

$(HANDOFF_DIR)/crowbar_rsq_pg.v: $(HANDOFF_ODB) $(HANDOFF_SOURCE) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl
	$(call handoff_openroad,HANDOFF_POWER=1,handoff_netlist.tcl)

# PARASITICS
# Each corner's SPEF is sign-off's own extraction of that corner, copied unchanged, so that the
# netlist, SPEF and SDC time as sign-off timed the layout. Sign-off must have run on the same
# database. An unrouted database has nothing to extract, and its early views take the
# placement estimate instead.
ifeq ($(HANDOFF_PARASITICS),signoff)
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(HANDOFF_DIR)/crowbar_rsq_$(corner).spef: $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef))

$(HANDOFF_DIR)/crowbar_rsq_%.spef: $(HANDOFF_SOURCE)
	$(handoff_start)
	@echo "handoff: $(@F) from $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef"
	@cp $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef $(handoff_partial)
	$(handoff_finish)

$(HANDOFF_SIGNOFF_SPEF):
	@echo "handoff: $@ does not exist, so sign-off has not extracted this database yet" >&2
	@exit 1
else ifeq ($(HANDOFF_PARASITICS),estimate)
$(HANDOFF_DIR)/crowbar_rsq_%.spef: $(HANDOFF_ODB) $(HANDOFF_SOURCE) $(HANDOFF_SCRIPTS)/handoff_spef.tcl \
  $(ROOT)/flow/config.mk
	$(call handoff_openroad,HANDOFF_CORNER=$* \
	  HANDOFF_LIBERTY="$(call handoff_liberty,$(HANDOFF_LIBERTY_$*))",handoff_spef.tcl)
else
$(error HANDOFF_PARASITICS is $(HANDOFF_PARASITICS), not signoff or estimate)
endif

# TIMING MODELS
# The models are written from the functional mode without set_driving_cell, since
# write_timing_model counts the clock port's driver into every arc. Each corner has a session
# of its own: with several corners loaded the fast model takes the slow corner's
# clock-to-output delay and hides hold misses.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/crowbar_rsq_func_model.sdc

$(HANDOFF_MODEL_SDC): $(ROOT)/flow/constraints/crowbar_rsq_func.sdc $(HANDOFF_SCRIPTS)/handoff_sdc.py
	$(handoff_start)
	@cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_sdc.py $< $(handoff_partial) --drop set_driving_cell
	$(handoff_finish)

$(HANDOFF_DIR)/crowbar_rsq_%.lib: $(HANDOFF_DIR)/crowbar_rsq_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_ODB) \
  $(HANDOFF_SOURCE) $(HANDOFF_SCRIPTS)/handoff_lib.tcl $(ROOT)/flow/config.mk
	$(call handoff_openroad,HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	  HANDOFF_SPEF=$(abspath $<) HANDOFF_LIBERTY="$(call handoff_liberty,$(HANDOFF_LIBERTY_$*))",handoff_lib.tcl)

# CONSTRAINTS
$(HANDOFF_DIR)/crowbar_rsq_%.sdc: $(ROOT)/flow/constraints/crowbar_rsq_%.sdc $(HANDOFF_SCRIPTS)/handoff_sdc.py
	$(handoff_start)
	@echo "handoff: $(@F) from $(<:$(ROOT)/%=%)"
	@cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_sdc.py $< $(handoff_partial)
	$(handoff_finish)

# MANIFEST
handoff_spef_sources = $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(foreach corner,$(HANDOFF_CORNERS),\
  --source crowbar_rsq_$(corner).spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef))

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS)/handoff_manifest.py
	@rm -f $@ $(handoff_partial)
	@echo "handoff: $(@F)"
	@cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_manifest.py --database $(HANDOFF_ODB) --layout $(HANDOFF_GDS) \
	  --parasitics $(HANDOFF_PARASITICS) $(handoff_spef_sources) --output $(handoff_partial) $(HANDOFF_VIEWS)
	$(handoff_finish)
