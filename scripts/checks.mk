ROOT ?= $(CURDIR)
CHECKS_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(ROOT)/build/crowbar_rsq/results)
CHECKS_WORK ?= $(ROOT)/build/checks
ODB ?= $(CHECKS_RESULTS)/6_final.odb
GDS ?= $(CHECKS_RESULTS)/6_final.gds
IR_DIR ?= $(ROOT)/build/signoff/crowbar_rsq/ir
PYTHON_EXE ?= python3
CORNER_BOX = $(CHECKS_WORK)/kept_corner.box

.PHONY: kept-corner kept-corner-box kept-corner-gds kept-corner-selftest kept-corner-gds-selftest \
  current-density current-density-selftest drc-recommended drc-recommended-selftest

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
# One copy of the database gets a Metal3 fill square in the corner, which must be counted and
# pass. A second copy adds a row, a cell, a signal wire with a via, a supply via, a pin and an
# obstruction there, and every rule must fail on it.
define KEPT_CORNER_FAULTS
source flow/scripts/setup.tcl
read_db $$::env(FAULT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [kept_corner] x0 y0 x1 y1
set x [dbu [snap_down [expr { ($$x0 + $$x1) / 2 }] $$::site_width]]
set y [dbu [snap_down [expr { ($$y0 + $$y1) / 2 }] $$::row_height]]

odb::dbFill_create $$block 0 0 [$$tech findLayer Metal3] $$x [expr { $$y + 60000 }] [expr { $$x + 2000 }] [expr { $$y + 62000 }]
write_db $$::env(FAULT_FILL_OUT)

set row [lindex [$$block getRows] 0]
odb::dbRow_create $$block corner_row [$$row getSite] $$x $$y R0 HORIZONTAL 10 [$$row getSpacing]

foreach inst [$$block getInsts] {
  if { [[$$inst getMaster] isCore] } {
    $$inst setLocation $$x $$y
    break
  }
}

# Every net of a routed database has its wire, so the wire goes on a net of its own.
set encoder [odb::dbWireEncoder]
$$encoder begin [odb::dbWire_create [odb::dbNet_create $$block corner_signal]]
$$encoder newPath [$$tech findLayer Metal2] ROUTED
$$encoder addPoint $$x $$y
$$encoder addTechVia [$$tech findVia Via2_XY]
$$encoder addPoint $$x [expr { $$y + 20000 }]
$$encoder end

set supply [odb::dbSWire_create [$$block findNet VDD] ROUTED]
odb::dbSBox_create $$supply [$$block findVia via5_6_5000_440_1_5_840_840] [expr { $$x + 40000 }] $$y STRIPE

set bterm [lindex [$$block getBTerms] 0]
set pin [odb::dbBPin_create $$bterm]
odb::dbBox_create $$pin [$$tech findLayer Metal4] $$x [expr { $$y + 80000 }] [expr { $$x + 1000 }] [expr { $$y + 81000 }]

odb::dbObstruction_create $$block [$$tech findLayer Metal2] $$x $$y [expr { $$x + 5000 }] [expr { $$y + 5000 }]

write_db $$::env(FAULT_OUT)
endef

KEPT_CORNER_KEYS = kept_corner_rows kept_corner_instances kept_corner_signal_wires kept_corner_supply_wires \
  kept_corner_pins kept_corner_obstructions

$(CHECKS_WORK)/selftest:
	@mkdir -p $@

kept-corner-selftest: $(if $(filter $(CHECKS_RESULTS)/6_final.odb,$(ODB)),final) | $(CHECKS_WORK)/selftest
	$(file > $(CHECKS_WORK)/selftest/kept_corner_faults.tcl,$(KEPT_CORNER_FAULTS))
	@cd $(ROOT) && FAULT_DB=$(ODB) FAULT_OUT=$(CHECKS_WORK)/selftest/kept_corner.odb \
	  FAULT_FILL_OUT=$(CHECKS_WORK)/selftest/kept_corner_fill.odb \
	  openroad -exit -no_splash -threads 1 $(CHECKS_WORK)/selftest/kept_corner_faults.tcl \
	  > $(CHECKS_WORK)/selftest/kept_corner_faults.log 2>&1 \
	  || { echo "FAIL kept corner selftest: could not write the bad database"; exit 1; }
	@cd $(ROOT) && KEPT_CORNER_DB=$(CHECKS_WORK)/selftest/kept_corner_fill.odb openroad -exit -no_splash -threads 1 \
	  scripts/check_kept_corner.tcl > $(CHECKS_WORK)/selftest/kept_corner_fill.log 2>&1 \
	  || { echo "FAIL kept corner selftest: the check failed the database with fill alone in the corner"; exit 1; }
	@grep -E "^INFO kept_corner_fill: [1-9]" $(CHECKS_WORK)/selftest/kept_corner_fill.log \
	  || { echo "FAIL kept corner selftest: the fill square was not counted"; exit 1; }
	@if cd $(ROOT) && KEPT_CORNER_DB=$(CHECKS_WORK)/selftest/kept_corner.odb openroad -exit -no_splash -threads 1 \
	  scripts/check_kept_corner.tcl > $(CHECKS_WORK)/selftest/kept_corner.log 2>&1; then \
	  echo "FAIL kept corner selftest: the check passed the bad database"; exit 1; \
	fi
	@for key in $(KEPT_CORNER_KEYS); do \
	  grep "^FAIL $$key:" $(CHECKS_WORK)/selftest/kept_corner.log \
	    || { echo "FAIL kept corner selftest: $$key did not fail"; exit 1; }; \
	done
	@echo "PASS kept corner selftest: fill alone is counted and passes, every rule fails on the bad database"

# BAD LAYOUT
# One copy of the layout gets Metal3, Activ and GatPoly fill squares (datatype 22) in the
# corner and must pass. A second copy gets a Metal3 wire, a Via2 cut and a GatPoly square
# (datatype 0) there, and both rules must fail. Both copies keep the layout's own fill, so the
# first must count exactly its added squares more fill than the second.
define KEPT_CORNER_GDS_FAULTS
import sys
import klayout.db as kdb

gds, box_file, kind, output = sys.argv[1:5]
boxes = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in open(box_file)}
x0, y0, x1, y1 = boxes["corner"]
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cells()[0]
x = (x0 + x1) / 2
y = (y0 + y1) / 2
shapes = {"fill": ((30, 22), (1, 22), (5, 22)), "routing": ((30, 0), (29, 0), (5, 0))}[kind]
for number, datatype in shapes:
    top.shapes(layout.layer(number, datatype)).insert(kdb.DBox(x, y, x + 2, y + 2))
    y += 10
layout.write(output)
endef

kept-corner-gds-selftest: kept-corner-box $(if $(filter $(CHECKS_RESULTS)/6_final.gds,$(GDS)),gds) | $(CHECKS_WORK)/selftest
	$(file > $(CHECKS_WORK)/selftest/kept_corner_gds_faults.py,$(KEPT_CORNER_GDS_FAULTS))
	@for kind in fill routing; do \
	  $(PYTHON_EXE) $(CHECKS_WORK)/selftest/kept_corner_gds_faults.py $(GDS) $(CORNER_BOX) $$kind \
	    $(CHECKS_WORK)/selftest/kept_corner_$$kind.gds \
	    || { echo "FAIL kept corner layout selftest: could not write the layout with $$kind"; exit 1; }; \
	done
	@cd $(ROOT) && $(PYTHON_EXE) scripts/check_kept_corner_gds.py $(CHECKS_WORK)/selftest/kept_corner_fill.gds \
	  $(CORNER_BOX) > $(CHECKS_WORK)/selftest/kept_corner_gds_fill.log 2>&1 \
	  || { echo "FAIL kept corner layout selftest: the check failed the layout with fill squares in the corner"; exit 1; }
	@if cd $(ROOT) && $(PYTHON_EXE) scripts/check_kept_corner_gds.py $(CHECKS_WORK)/selftest/kept_corner_routing.gds \
	  $(CORNER_BOX) > $(CHECKS_WORK)/selftest/kept_corner_gds.log 2>&1; then \
	  echo "FAIL kept corner layout selftest: the check passed the layout with routing in the corner"; exit 1; \
	fi
	@for key in kept_corner_gds_metal kept_corner_gds_devices; do \
	  grep "^FAIL $$key:" $(CHECKS_WORK)/selftest/kept_corner_gds.log \
	    || { echo "FAIL kept corner layout selftest: $$key did not fail"; exit 1; }; \
	done
	@for pair in kept_corner_gds_metal:1 kept_corner_gds_devices:2; do \
	  key=$${pair%:*}; added=$${pair#*:}; \
	  with=$$(sed -n "s/^INFO $${key}_fill: \([0-9]*\) .*/\1/p" $(CHECKS_WORK)/selftest/kept_corner_gds_fill.log); \
	  without=$$(sed -n "s/^INFO $${key}_fill: \([0-9]*\) .*/\1/p" $(CHECKS_WORK)/selftest/kept_corner_gds.log); \
	  [ -n "$$with" ] && [ -n "$$without" ] && [ $$((with - without)) -eq $$added ] \
	    || { echo "FAIL kept corner layout selftest: $$key counted $$with fill shapes against $$without, not $$added more"; exit 1; }; \
	done
	@echo "PASS kept corner layout selftest: fill in the corner is counted and passes, both rules fail on routing there"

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

# RECOMMENDED TOPMETAL2 SPACE
drc-recommended: $(if $(filter $(CHECKS_RESULTS)/6_final.gds,$(GDS)),gds)
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_drc_recommended.py $(GDS)

# BAD LAYOUTS
# A 10 um TopMetal2 line beside another over 100 um must fail at 4.99 um and pass at 5 um, and a
# 5 um line, which is not wider than 5 um, must pass at 4 um.
define DRC_RECOMMENDED_FAULTS
import sys
import klayout.db as kdb

width, space, output = float(sys.argv[1]), float(sys.argv[2]), sys.argv[3]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("crowbar_rsq")
metal = layout.layer(134, 0)
top.shapes(metal).insert(kdb.DBox(0, 0, 100, width))
top.shapes(metal).insert(kdb.DBox(0, width + space, 100, width + space + 2))
layout.write(output)
endef

drc-recommended-selftest: | $(CHECKS_WORK)/selftest
	$(file > $(CHECKS_WORK)/selftest/drc_recommended_faults.py,$(DRC_RECOMMENDED_FAULTS))
	@for case in 10:4.99:fail 10:5:pass 5:4:pass; do \
	  IFS=: read width space verdict <<< "$$case"; \
	  gds=$(CHECKS_WORK)/selftest/drc_recommended_$${width}_$${space}.gds; \
	  $(PYTHON_EXE) $(CHECKS_WORK)/selftest/drc_recommended_faults.py $$width $$space $$gds \
	    || { echo "FAIL drc recommended selftest: could not write $$gds"; exit 1; }; \
	  cd $(ROOT) && $(PYTHON_EXE) scripts/check_drc_recommended.py $$gds > $${gds%.gds}.log 2>&1; status=$$?; \
	  if [ $$verdict = fail ] && ! grep -q '^FAIL drc_recommended_TM2.bR:' $${gds%.gds}.log; then \
	    echo "FAIL drc recommended selftest: a $$width um line $$space um from another passed"; exit 1; \
	  fi; \
	  if [ $$verdict = pass ] && [ $$status -ne 0 ]; then \
	    echo "FAIL drc recommended selftest: a $$width um line $$space um from another failed"; exit 1; \
	  fi; \
	done
	@echo "PASS drc recommended selftest: a 10 um line fails at 4.99 um and passes at 5 um, a 5 um line passes at 4 um"
