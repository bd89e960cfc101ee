ROOT ?= $(CURDIR)
CHECKS_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(ROOT)/build/crowbar_rsq/results)
CHECKS_WORK ?= $(ROOT)/build/checks
ODB ?= $(CHECKS_RESULTS)/6_final.odb
GDS ?= $(CHECKS_RESULTS)/6_final.gds
IR_DIR ?= $(ROOT)/build/signoff/crowbar_rsq/ir
PYTHON_EXE ?= python3
CORNER_BOX = $(CHECKS_WORK)/kept_corner.box

.PHONY: kept-corner kept-corner-box kept-corner-gds kept-corner-selftest kept-corner-gds-selftest \
  current-density current-density-selftest

# KEPT CORNER ON THE DATABASE
kept-corner: $(if $(filter $(CHECKS_RESULTS)/6_final.odb,$(ODB)),final)
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && KEPT_CORNER_DB=$(ODB) KEPT_CORNER_BOX=$(CORNER_BOX) openroad -exit -no_splash -threads 1 \
	  -log $(CHECKS_WORK)/kept_corner.log scripts/check_kept_corner.tcl

# KEPT CORNER ON THE LAYOUT
# The corner's box comes from the database, as the database check computes it.
kept-corner-box: $(if $(filter $(CHECKS_RESULTS)/6_final.odb,$(ODB)),final)
	@mkdir -p $(CHECKS_WORK)
	@cd $(ROOT) && KEPT_CORNER_DB=$(ODB) KEPT_CORNER_BOX=$(CORNER_BOX) KEPT_CORNER_BOX_ONLY=1 \
	  openroad -exit -no_splash -threads 1 scripts/check_kept_corner.tcl > $(CHECKS_WORK)/kept_corner_box.log 2>&1 \
	  || { echo "FAIL kept_corner_gds: no corner box from $(ODB), see $(CHECKS_WORK)/kept_corner_box.log"; exit 1; }

kept-corner-gds: kept-corner-box $(if $(filter $(CHECKS_RESULTS)/6_final.gds,$(GDS)),gds)
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_kept_corner_gds.py $(GDS) $(CORNER_BOX)

# BAD DATABASE
# One copy of the database gets a row, a cell, a signal wire with a via, a supply via, fill,
# a pin and an obstruction in the corner, and every rule must fail on it.
define KEPT_CORNER_FAULTS
source flow/scripts/setup.tcl
read_db $$::env(FAULT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [kept_corner] x0 y0 x1 y1
set x [dbu [snap_down [expr { ($$x0 + $$x1) / 2 }] $$::site_width]]
set y [dbu [snap_down [expr { ($$y0 + $$y1) / 2 }] $$::row_height]]

set row [lindex [$$block getRows] 0]
odb::dbRow_create $$block corner_row [$$row getSite] $$x $$y R0 HORIZONTAL 10 [$$row getSpacing]

foreach inst [$$block getInsts] {
  if { [[$$inst getMaster] isCore] } {
    $$inst setLocation $$x $$y
    break
  }
}

foreach net [$$block getNets] {
  if { ![$$net isSpecial] && [$$net getWire] == "NULL" && [llength [$$net getITerms]] > 1 } {
    set encoder [odb::dbWireEncoder]
    $$encoder begin [odb::dbWire_create $$net]
    $$encoder newPath [$$tech findLayer Metal2] ROUTED
    $$encoder addPoint $$x $$y
    $$encoder addTechVia [$$tech findVia Via2_XY]
    $$encoder addPoint $$x [expr { $$y + 20000 }]
    $$encoder end
    break
  }
}

set supply [odb::dbSWire_create [$$block findNet VDD] ROUTED]
odb::dbSBox_create $$supply [$$block findVia via5_6_5000_440_1_5_840_840] [expr { $$x + 40000 }] $$y STRIPE

odb::dbFill_create $$block 0 0 [$$tech findLayer Metal3] $$x [expr { $$y + 60000 }] [expr { $$x + 2000 }] [expr { $$y + 62000 }]

set bterm [lindex [$$block getBTerms] 0]
set pin [odb::dbBPin_create $$bterm]
odb::dbBox_create $$pin [$$tech findLayer Metal4] $$x [expr { $$y + 80000 }] [expr { $$x + 1000 }] [expr { $$y + 81000 }]

odb::dbObstruction_create $$block [$$tech findLayer Metal2] $$x $$y [expr { $$x + 5000 }] [expr { $$y + 5000 }]

write_db $$::env(FAULT_OUT)
endef

KEPT_CORNER_KEYS = kept_corner_rows kept_corner_instances kept_corner_signal_wires kept_corner_supply_wires \
  kept_corner_pins kept_corner_fill kept_corner_obstructions

$(CHECKS_WORK)/selftest:
	@mkdir -p $@

kept-corner-selftest: $(if $(filter $(CHECKS_RESULTS)/6_final.odb,$(ODB)),final) | $(CHECKS_WORK)/selftest
	$(file > $(CHECKS_WORK)/selftest/kept_corner_faults.tcl,$(KEPT_CORNER_FAULTS))
	@cd $(ROOT) && FAULT_DB=$(ODB) FAULT_OUT=$(CHECKS_WORK)/selftest/kept_corner.odb \
	  openroad -exit -no_splash -threads 1 $(CHECKS_WORK)/selftest/kept_corner_faults.tcl \
	  > $(CHECKS_WORK)/selftest/kept_corner_faults.log 2>&1 \
	  || { echo "FAIL kept corner selftest: could not write the bad database"; exit 1; }
	@if cd $(ROOT) && KEPT_CORNER_DB=$(CHECKS_WORK)/selftest/kept_corner.odb openroad -exit -no_splash -threads 1 \
	  scripts/check_kept_corner.tcl > $(CHECKS_WORK)/selftest/kept_corner.log 2>&1; then \
	  echo "FAIL kept corner selftest: the check passed the bad database"; exit 1; \
	fi
	@for key in $(KEPT_CORNER_KEYS); do \
	  grep "^FAIL $$key:" $(CHECKS_WORK)/selftest/kept_corner.log \
	    || { echo "FAIL kept corner selftest: $$key did not fail"; exit 1; }; \
	done
	@echo "PASS kept corner selftest: every rule fails on the bad database"

# BAD LAYOUT
# A copy of the layout gets a Metal3 fill square, a Via2 cut and a GatPoly square in the corner.
define KEPT_CORNER_GDS_FAULTS
import sys
import klayout.db as kdb

gds, box_file, output = sys.argv[1:4]
boxes = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in open(box_file)}
x0, y0, x1, y1 = boxes["corner"]
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cells()[0]
x = (x0 + x1) / 2
y = (y0 + y1) / 2
for number, datatype in ((30, 22), (29, 0), (5, 0)):
    top.shapes(layout.layer(number, datatype)).insert(kdb.DBox(x, y, x + 2, y + 2))
    y += 10
layout.write(output)
endef

kept-corner-gds-selftest: kept-corner-box $(if $(filter $(CHECKS_RESULTS)/6_final.gds,$(GDS)),gds) | $(CHECKS_WORK)/selftest
	$(file > $(CHECKS_WORK)/selftest/kept_corner_gds_faults.py,$(KEPT_CORNER_GDS_FAULTS))
	@$(PYTHON_EXE) $(CHECKS_WORK)/selftest/kept_corner_gds_faults.py $(GDS) $(CORNER_BOX) \
	  $(CHECKS_WORK)/selftest/kept_corner.gds || { echo "FAIL kept corner layout selftest: could not write the bad layout"; exit 1; }
	@if cd $(ROOT) && $(PYTHON_EXE) scripts/check_kept_corner_gds.py $(CHECKS_WORK)/selftest/kept_corner.gds \
	  $(CORNER_BOX) > $(CHECKS_WORK)/selftest/kept_corner_gds.log 2>&1; then \
	  echo "FAIL kept corner layout selftest: the check passed the bad layout"; exit 1; \
	fi
	@for key in kept_corner_gds_metal kept_corner_gds_devices; do \
	  grep "^FAIL $$key:" $(CHECKS_WORK)/selftest/kept_corner_gds.log \
	    || { echo "FAIL kept corner layout selftest: $$key did not fail"; exit 1; }; \
	done
	@echo "PASS kept corner layout selftest: both rules fail on the bad layout"

# DC CURRENT DENSITY
# The current files come from sign-off's ir check, which runs on the routed database.
current-density:
	cd $(ROOT) && openroad -python -exit -no_splash scripts/check_current_density.py --ir-dir $(IR_DIR) --odb $(ODB)

# BAD CURRENT FILES
# Copies of the current files with every current 200 times larger must fail on a layer and on a
# pad, and a copy with a line cut short must stop the check.
current-density-selftest: | $(CHECKS_WORK)/selftest
	@mkdir -p $(CHECKS_WORK)/selftest/ir_scaled $(CHECKS_WORK)/selftest/ir_cut
	@for net in VDD VSS; do \
	  [ -f $(IR_DIR)/$$net.current.csv ] || { echo "FAIL current density selftest: no $(IR_DIR)/$$net.current.csv"; exit 1; }; \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 200 } { print }' $(IR_DIR)/$$net.current.csv \
	    > $(CHECKS_WORK)/selftest/ir_scaled/$$net.current.csv; \
	  awk -F, -v OFS=, 'NR == 100 { NF = 5 } { print }' $(IR_DIR)/$$net.current.csv \
	    > $(CHECKS_WORK)/selftest/ir_cut/$$net.current.csv; \
	done
	@cd $(ROOT) && for fault in scaled cut; do \
	  if openroad -python -exit -no_splash scripts/check_current_density.py --ir-dir $(CHECKS_WORK)/selftest/ir_$$fault \
	    --odb $(ODB) > $(CHECKS_WORK)/selftest/current_density_$$fault.log 2>&1; then \
	    echo "FAIL current density selftest: the check passed the $$fault current files"; exit 1; \
	  fi; \
	done
	@grep -m 1 '^FAIL current_density_Metal' $(CHECKS_WORK)/selftest/current_density_scaled.log \
	  || { echo "FAIL current density selftest: no layer failed on the scaled currents"; exit 1; }
	@grep -m 1 '^FAIL current_density_u_pad' $(CHECKS_WORK)/selftest/current_density_scaled.log \
	  || { echo "FAIL current density selftest: no pad failed on the scaled currents"; exit 1; }
	@grep '^FAIL current_density:' $(CHECKS_WORK)/selftest/current_density_cut.log \
	  || { echo "FAIL current density selftest: the line cut short was read"; exit 1; }
	@echo "PASS current density selftest: the check fails on scaled currents and on a line cut short"
