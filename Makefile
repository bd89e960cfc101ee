# CROWBAR-RSQ build. Every result lands under build/ and is rebuilt from committed files.
SHELL := /bin/bash
export ROOT := $(CURDIR)
export NUM_CORES ?= 8

.PHONY: all ci bench placed-timing clock-report clock-report-selftest power-sources signoff clean worst-paths

all: place

# DESIGN CHECKS
bench:
	signoff run signoff/crowbar_rsq.toml --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/crowbar_rsq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place_global
	signoff run signoff/crowbar_rsq.toml --early build/crowbar_rsq/results/3_3_place_gp.odb --out build/signoff/early
	$(MAKE) floorplan-check
	$(MAKE) scan-check

# PLACED TIMING
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
placed-timing:
	TIMING_DB=build/crowbar_rsq/results/3_place.odb TIMING_SDC=build/crowbar_rsq/results/3_place.sdc \
	SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib" \
	openroad -exit -no_splash -threads 4 scripts/placed_timing.tcl

# CLOCK TREES
# Insertion delay and skew per clock and at the port registers, and the slew at every pin of the
# trees, one corner and mode per session, from the final database with sign-off's parasitics where
# they exist.
CLOCK_DB ?= build/crowbar_rsq/results/6_final.odb
CLOCK_SPEF_DIR ?= build/signoff/crowbar_rsq/parasitics
clock-report:
	mkdir -p build/clock
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    case $$corner in \
	      slow) suffix=slow_1p08V_125C; io=slow_1p08V_3p0V_125C; sram=slow_1p08V_125C;; \
	      typ) suffix=typ_1p20V_25C; io=typ_1p2V_3p3V_25C; sram=typ_1p20V_25C;; \
	      fast) suffix=fast_1p32V_m40C; io=fast_1p32V_3p6V_m40C; sram=fast_1p32V_m55C;; \
	    esac; \
	    report=build/clock/$$corner.txt; \
	    if [ $$mode = shift ]; then report=build/clock/shift_$$corner.txt; fi; \
	    spef=$$(ls $(CLOCK_SPEF_DIR)/*$$corner*.spef 2>/dev/null | head -1); \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=flow/constraints/crowbar_rsq_$$mode.sdc \
	    CLOCK_SPEF=$$spef CLOCK_REPORT=$$report PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    CLOCK_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$$suffix.lib \
	      $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$$io.lib \
	      $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$$sram.lib \
	      $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_$$sram.lib" \
	    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	exit $${status:-0}

# A database timed without constraints has no clocked register, so the report must fail.
clock-report-selftest:
	mkdir -p build/clock
	if CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=/dev/null CLOCK_SPEF= \
	  CLOCK_REPORT=build/clock/selftest.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  CLOCK_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib" \
	  openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > build/clock/selftest.log 2>&1; then \
	  echo "FAIL clock report selftest: the report passed without constraints"; exit 1; \
	fi
	printf 'source flow/constraints/crowbar_rsq_func.sdc\nset_max_transition 0.01 -clock_path [all_clocks]\n' \
	  > build/clock/selftest_slew.sdc
	if CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=build/clock/selftest_slew.sdc CLOCK_SPEF= \
	  CLOCK_REPORT=build/clock/selftest_slew.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  CLOCK_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib" \
	  openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > build/clock/selftest_slew.log 2>&1; then \
	  echo "FAIL clock report selftest: the report passed a clock-path limit of 10 ps"; exit 1; \
	fi
	grep -q 'clock-path pins over' build/clock/selftest_slew.log
	@echo "PASS clock report selftest: the report fails without constraints and on a clock-path limit of 10 ps"

# SUPPLY FEEDS
# Sign-off feeds each rail where the flow's pad straps meet the pads.
power-sources: floorplan
	python3 scripts/power_sources.py $(FLOW_WORK)/reports/power_sources.txt signoff/crowbar_rsq.sources.toml

# SIGN-OFF
# Every result from the committed files to the sealed and filled GDS, the sign-off command and the
# project's own checks. It takes hours and runs outside CI; a failing check does not stop the others.
# The scan checks read the final database, whose chains the clock tree, hold repair and ECO have
# changed since placement. The sign-off run writes its figures to runs/signoff.csv, which is
# committed with the README figures of the same run.
signoff:
	$(MAKE) gds power-sources
	status=0; \
	signoff run signoff/crowbar_rsq.toml --record --out build/signoff/crowbar_rsq -j $(NUM_CORES) || status=1; \
	for target in floorplan-check scan-check scan-sim scan-case clock-report kept-corner kept-corner-gds \
	    current-density drc-recommended reset-sim; do \
	  $(MAKE) $$target FLOORPLAN_CHECK_DB=build/crowbar_rsq/results/6_final.odb \
	    SCAN_DB=build/crowbar_rsq/results/6_final.odb \
	    IR_DIR=build/signoff/crowbar_rsq/ir || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/crowbar_rsq build/signoff

-include flow/flow.mk
-include tests/scan/scan.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include tests/reset/reset.mk
-include flow/handoff.mk
-include scripts/pads.mk

# WORST PATHS
# The ten worst setup and hold endpoints per mode at slow and fast, on sign-off's parasitics and
# with the Liberty views that sign-off reads: the platform's standard cells and sign-off's copies
# of the SRAM views.
PATHS_DB ?= build/crowbar_rsq/results/6_final.odb
PATHS_SIGNOFF ?= build/signoff/crowbar_rsq
PATHS_DIR ?= build/paths
PATHS_SRAM_LIB = $(PATHS_SIGNOFF)/liberty$(FLOW_HOME)/platforms/ihp-sg13g2/lib
worst-paths:
	mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) suffix=slow_1p08V_125C; io=slow_1p08V_3p0V_125C; sram=slow_1p08V_125C;; \
	      fast) suffix=fast_1p32V_m40C; io=fast_1p32V_3p6V_m40C; sram=fast_1p32V_m55C;; \
	    esac; \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DB=$(PATHS_DB) PATHS_SDC=flow/constraints/crowbar_rsq_$$mode.sdc \
	    PATHS_SPEF=$$(ls $(PATHS_SIGNOFF)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	    PATHS_REPORT=$(PATHS_DIR)/$${mode}_$$corner.txt \
	    PATHS_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$suffix.lib \
	      $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$$io.lib \
	      $(PATHS_SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_$$sram.lib \
	      $(PATHS_SRAM_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_$$sram.lib" \
	    openroad -exit -no_splash -threads 4 scripts/worst_paths.tcl || exit 1; \
	  done; \
	done
