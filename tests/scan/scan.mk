ROOT ?= $(CURDIR)
SCAN_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(ROOT)/build/crowbar_rsq/results)
SCAN_DB ?= $(SCAN_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_WORK ?= $(ROOT)/build/scan_sim
SCAN_STITCHED_DB ?= $(SCAN_RESULTS)/3_3_place_gp.odb

.PHONY: scan-check scan-sim scan-selftest scan-case scan-case-selftest

# CHAIN STRUCTURE
scan-check: $(if $(filter $(SCAN_RESULTS)/3_place.odb,$(SCAN_DB)),place)
	@mkdir -p $(SCAN_WORK)
	cd $(ROOT) && SCAN_CHECK_DB=$(SCAN_DB) openroad -exit -no_splash -threads 1 \
	  -log $(SCAN_WORK)/check_scan.log scripts/check_scan.tcl

# SHIFT SIMULATION
scan-sim: $(if $(filter $(SCAN_RESULTS)/3_place.odb,$(SCAN_DB)),place)
	$(ROOT)/tests/scan/scan_sim.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_WORK)/shift

# BAD INPUTS
# Both checks must fail on a chain with one scan input reconnected, and the structure check on a
# chain that ends on a synchronizer's first stage.
scan-selftest: $(if $(filter $(SCAN_RESULTS)/3_3_place_gp.odb,$(SCAN_STITCHED_DB)),place_global)
	@mkdir -p $(SCAN_WORK)/selftest
	@for fault in skip meta_tail; do \
	  SCAN_BREAK_DB=$(SCAN_STITCHED_DB) SCAN_BREAK_FAULT=$$fault \
	    SCAN_BREAK_OUT=$(SCAN_WORK)/selftest/$$fault.odb openroad -exit -no_splash -threads 1 \
	    -log $(SCAN_WORK)/selftest/$$fault.log $(ROOT)/tests/scan/break_chain.tcl >/dev/null \
	    || { echo "FAIL scan selftest: could not write the $$fault database"; exit 1; }; \
	  if cd $(ROOT) && SCAN_CHECK_DB=$(SCAN_WORK)/selftest/$$fault.odb openroad -exit -no_splash \
	    -threads 1 scripts/check_scan.tcl > $(SCAN_WORK)/selftest/$$fault.check.log 2>&1; then \
	    echo "FAIL scan selftest: check_scan passed the $$fault database"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SCAN_WORK)/selftest/$$fault.check.log; \
	done
	@if $(ROOT)/tests/scan/scan_sim.sh $(SCAN_WORK)/selftest/skip.odb $(SCAN_CHAINS) \
	  $(SCAN_WORK)/selftest/skip_sim; then \
	  echo "FAIL scan selftest: the shift simulation passed the skip database"; exit 1; \
	fi
	@echo "PASS scan selftest: both checks fail on the bad databases"

# SCAN INPUTS IN THE FUNCTIONAL MODE
# The functional constraints drop the paths from the carrier pads to the scan inputs, which holds only
# while every scan flop's enable is 0 under their case analysis. The bad constraints free scan_en.
SCAN_CASE_DB ?= $(SCAN_RESULTS)/6_final.odb
SCAN_CASE_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

scan-case: $(if $(filter $(SCAN_RESULTS)/6_final.odb,$(SCAN_CASE_DB)),final)
	@mkdir -p $(SCAN_WORK)
	cd $(ROOT) && SCAN_CASE_DB=$(SCAN_CASE_DB) SCAN_CASE_SDC=flow/constraints/crowbar_rsq_func.sdc \
	  SCAN_CASE_LIBS="$(SCAN_CASE_LIBS)" openroad -exit -no_splash -threads 1 \
	  -log $(SCAN_WORK)/scan_case.log scripts/check_scan_case.tcl

scan-case-selftest: $(if $(filter $(SCAN_RESULTS)/6_final.odb,$(SCAN_CASE_DB)),final)
	@mkdir -p $(SCAN_WORK)/selftest
	@printf 'source flow/constraints/crowbar_rsq_func.sdc\nunset_case_analysis [get_ports scan_en]\n' \
	  > $(SCAN_WORK)/selftest/scan_free.sdc
	@if cd $(ROOT) && SCAN_CASE_DB=$(SCAN_CASE_DB) SCAN_CASE_SDC=$(SCAN_WORK)/selftest/scan_free.sdc \
	  SCAN_CASE_LIBS="$(SCAN_CASE_LIBS)" openroad -exit -no_splash -threads 1 scripts/check_scan_case.tcl \
	  > $(SCAN_WORK)/selftest/scan_case.log 2>&1; then \
	  echo "FAIL scan case selftest: the check passed with scan_en free"; exit 1; \
	fi
	@grep '^FAIL scan_case' $(SCAN_WORK)/selftest/scan_case.log
	@echo "PASS scan case selftest: the check fails with scan_en free"
