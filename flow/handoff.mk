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
handoff_source_text = $(strip $(abspath $(HANDOFF_ODB)) $(abspath $(HANDOFF_GDS)) $(HANDOFF_PARASITICS) \
  $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(abspath $(HANDOFF_SIGNOFF))))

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
# of its own, because with several corners loaded the fast model takes the slow corner's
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

# READ-BACK
# Each view is read again by a tool other than the one that wrote it: the netlist, SPEF and SDC
# in OpenSTA against sign-off's slack, the LEF and the timing models in OpenROAD, the layout in
# KLayout. The checks read the views as they stand and never build one.
HANDOFF_CHECK ?= $(HANDOFF_WORK)/check
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
HANDOFF_SIGNOFF_FIGURES ?= report
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_TOLERANCE_NS = 0.010
PYTHON_EXE ?= python3

.PHONY: handoff-check handoff-check-timing handoff-check-pins handoff-check-gds handoff-check-selftest

handoff-check: $(if $(filter handoff,$(MAKECMDGOALS)),$(HANDOFF_MANIFEST))
	@status=0; \
	for check in timing pins gds; do \
	  $(MAKE) --no-print-directory handoff-check-$$check || status=1; \
	done; \
	exit $$status

# TIMING
# Sign-off times with the platform's standard-cell Liberty and the kit's I/O and SRAM views,
# where the flow's lists take the kit's standard cells, so the read-back swaps that one file.
handoff_signoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_SIGNOFF_CORNER_$(1)).lib \
  $(filter-out %/sg13g2_stdcell_$(HANDOFF_SIGNOFF_CORNER_$(1)).lib,$(call handoff_liberty,$(HANDOFF_LIBERTY_$(1))))

handoff_timing_options = --views $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST) \
  --tolerance-ns $(HANDOFF_TOLERANCE_NS) $(addprefix --mode ,$(HANDOFF_MODES)) \
  $(foreach mode,$(HANDOFF_MODES),--sdc-source $(mode)=flow/constraints/crowbar_rsq_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_SIGNOFF_CORNER_$(corner)) \
    --signoff-spef $(corner)=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef)

# Sign-off's report.json comes at the end of its whole run. Its timing reports come within
# minutes and give the same worst slack, without the record of the database it judged.
handoff_figures = $(if $(filter timing,$(HANDOFF_SIGNOFF_FIGURES)),--timing-reports $(HANDOFF_SIGNOFF)/timing,\
  --report $(HANDOFF_SIGNOFF_REPORT))

# One OpenSTA session for each mode and corner. A session that fails leaves no result, which
# the comparison then reports.
define handoff_sta
	@echo "handoff-check: OpenSTA on $(1) at $(2)"
	@rm -f $(HANDOFF_CHECK)/timing_$(1)_$(2).txt
	@cd $(ROOT) && HANDOFF_LIBERTY="$(call handoff_signoff_liberty,$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/crowbar_rsq.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/crowbar_rsq_$(1).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/crowbar_rsq_$(2).spef \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUTPUT=$(abspath $(HANDOFF_CHECK))/timing_$(1)_$(2).txt \
	  sta -no_splash -exit -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/handoff_timing.tcl \
	  > $(HANDOFF_CHECK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECK)/timing_$(1)_$(2).log; rm -f $(HANDOFF_CHECK)/timing_$(1)_$(2).txt; }

endef

handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sta,$(mode),$(corner))))
	@cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_check_timing.py $(handoff_timing_options) \
	  $(handoff_figures) --results $(HANDOFF_CHECK)

# PINS
HANDOFF_LIBERTY_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/crowbar_rsq_$(corner).lib)

handoff-check-pins:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/pins.txt
	@cd $(ROOT) && HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/crowbar_rsq.lef \
	  HANDOFF_LIBERTY_VIEWS="$(HANDOFF_LIBERTY_VIEWS)" HANDOFF_OUTPUT=$(abspath $(HANDOFF_CHECK))/pins.txt \
	  openroad -exit -no_splash -threads 1 $(HANDOFF_SCRIPTS)/handoff_pins.tcl > $(HANDOFF_CHECK)/pins.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECK)/pins.log; \
	    echo "FAIL handoff_pins: OpenROAD could not list the pins, see $(HANDOFF_CHECK)/pins.log"; exit 1; }
	@cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_check_pins.py $(HANDOFF_CHECK)/pins.txt \
	  $(addprefix --view ,$(notdir $(HANDOFF_LIBERTY_VIEWS)))

# LAYOUT
handoff-check-gds:
	@cd $(ROOT) && $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_check_gds.py $(HANDOFF_DIR)/crowbar_rsq.gds \
	  $(HANDOFF_DIR)/crowbar_rsq.lef

# BAD VIEWS
# Each check must fail on a copy with one fault: the slow timing model with the direction of
# irq turned, the layout with a second top cell and without its seal ring, sign-off's report
# with one slack 20 ps off and with one figure missing, and a timing result with a line that
# the comparison cannot read. The timing faults reuse the results of handoff-check-timing.
HANDOFF_SELFTEST = $(HANDOFF_CHECK)/selftest
HANDOFF_FAULTS = $(PYTHON_EXE) $(ROOT)/tests/handoff/handoff_faults.py
HANDOFF_RESULTS = $(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/timing_$(mode)_$(corner).txt))
handoff_expect = grep -q "^FAIL $(1):" $(HANDOFF_SELFTEST)/$(2).log \
  || { echo "FAIL hand-off check selftest: $(1) did not fail on $(2), see $(HANDOFF_SELFTEST)/$(2).log"; exit 1; }

handoff-check-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)/results
	@cd $(ROOT) && for view in $(HANDOFF_DIR)/crowbar_rsq.lef $(HANDOFF_DIR)/crowbar_rsq_slow.lib \
	  $(HANDOFF_DIR)/crowbar_rsq.gds $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_RESULTS); do \
	  [ -s $$view ] || { echo "FAIL hand-off check selftest: no $$view, run make handoff handoff-check first"; exit 1; }; \
	done

	@cd $(ROOT) && $(HANDOFF_FAULTS) turn-pin $(HANDOFF_DIR)/crowbar_rsq_slow.lib $(HANDOFF_SELFTEST)/crowbar_rsq_slow.lib \
	  --name irq > $(HANDOFF_SELFTEST)/turned.log
	@cd $(ROOT) && HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/crowbar_rsq.lef \
	  HANDOFF_LIBERTY_VIEWS=$(HANDOFF_SELFTEST)/crowbar_rsq_slow.lib HANDOFF_OUTPUT=$(abspath $(HANDOFF_SELFTEST))/pins.txt \
	  openroad -exit -no_splash -threads 1 $(HANDOFF_SCRIPTS)/handoff_pins.tcl >> $(HANDOFF_SELFTEST)/turned.log 2>&1
	@if cd $(ROOT) && python3 $(HANDOFF_SCRIPTS)/handoff_check_pins.py $(HANDOFF_SELFTEST)/pins.txt \
	  --view crowbar_rsq_slow.lib >> $(HANDOFF_SELFTEST)/turned.log; then \
	  echo "FAIL hand-off check selftest: the pin check passed the model with irq turned"; exit 1; \
	fi
	@$(call handoff_expect,handoff_pins_crowbar_rsq_slow.lib,turned)

	@cd $(ROOT) && for fault in second-top no-seal; do \
	  $(HANDOFF_FAULTS) $$fault $(HANDOFF_DIR)/crowbar_rsq.gds $(HANDOFF_SELFTEST)/$$fault.gds \
	    || { echo "FAIL hand-off check selftest: could not write the layout with $$fault"; exit 1; }; \
	  if $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_check_gds.py $(HANDOFF_SELFTEST)/$$fault.gds \
	    $(HANDOFF_DIR)/crowbar_rsq.lef > $(HANDOFF_SELFTEST)/$$fault.log; then \
	    echo "FAIL hand-off check selftest: the layout check passed the layout with $$fault"; exit 1; \
	  fi; \
	  rm $(HANDOFF_SELFTEST)/$$fault.gds; \
	done
	@$(call handoff_expect,handoff_gds_top,second-top)
	@$(call handoff_expect,handoff_gds_seal_boundary,no-seal)
	@$(call handoff_expect,handoff_gds_seal_EdgeSeal,no-seal)

	@cd $(ROOT) && $(HANDOFF_FAULTS) shift-figure $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_SELFTEST)/shifted.json \
	  --name setup_slack_func_$(HANDOFF_SIGNOFF_CORNER_slow)_ns --delta 0.020
	@cd $(ROOT) && $(HANDOFF_FAULTS) drop-figure $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_SELFTEST)/dropped.json \
	  --name hold_slack_shift_$(HANDOFF_SIGNOFF_CORNER_fast)_ns
	@cp $(HANDOFF_RESULTS) $(HANDOFF_SELFTEST)/results/
	@cd $(ROOT) && $(HANDOFF_FAULTS) bad-line $(HANDOFF_CHECK)/timing_func_typ.txt $(HANDOFF_SELFTEST)/results/timing_func_typ.txt
	@cd $(ROOT) && for fault in shifted dropped unread; do \
	  report=$(HANDOFF_SELFTEST)/$$fault.json; results=$(HANDOFF_CHECK); \
	  if [ $$fault = unread ]; then report=$(HANDOFF_SIGNOFF_REPORT); results=$(HANDOFF_SELFTEST)/results; fi; \
	  if python3 $(HANDOFF_SCRIPTS)/handoff_check_timing.py $(handoff_timing_options) --report $$report \
	    --results $$results > $(HANDOFF_SELFTEST)/$$fault.log; then \
	    echo "FAIL hand-off check selftest: the timing check passed with the $$fault fault"; exit 1; \
	  fi; \
	done
	@$(call handoff_expect,handoff_setup_func_slow,shifted)
	@$(call handoff_expect,handoff_hold_shift_fast,dropped)
	@$(call handoff_expect,handoff_timing_func_typ,unread)
	@echo "PASS hand-off check selftest: a turned pin, a second top cell, a missing seal ring, a slack 20 ps off," \
	  "a missing figure and an unread line each fail their check"
