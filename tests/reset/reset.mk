ROOT ?= $(CURDIR)
RESET_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(ROOT)/build/crowbar_rsq/results)
RESET_NETLIST ?= $(RESET_RESULTS)/1_2_yosys.v
RESET_WORK ?= $(ROOT)/build/reset_sim
RESET_CUT_FLOP ?= core_spi_miso_reg

.PHONY: reset-sim reset-selftest

# FOUR-STATE RESET
reset-sim: $(if $(filter $(RESET_RESULTS)/1_2_yosys.v,$(RESET_NETLIST)),synth)
	$(ROOT)/tests/reset/reset_sim.sh $(RESET_NETLIST) $(RESET_WORK)/netlist

# BAD INPUT
# The spi_miso flop with its reset pin tied high keeps its unknown start value, because
# spi_sclk does not run outside a frame.
reset-selftest: $(if $(filter $(RESET_RESULTS)/1_2_yosys.v,$(RESET_NETLIST)),synth)
	@mkdir -p $(RESET_WORK)/selftest
	@python3 $(ROOT)/tests/reset/cut_reset.py $(RESET_NETLIST) $(RESET_WORK)/selftest/cut_reset.v \
	  $(RESET_CUT_FLOP) || { echo "FAIL reset selftest: could not cut the reset of $(RESET_CUT_FLOP)"; exit 1; }
	@if $(ROOT)/tests/reset/reset_sim.sh $(RESET_WORK)/selftest/cut_reset.v $(RESET_WORK)/selftest/cut; then \
	  echo "FAIL reset selftest: the simulation passed with the reset of $(RESET_CUT_FLOP) cut"; exit 1; \
	fi
	@echo "PASS reset selftest: the simulation fails with the reset of $(RESET_CUT_FLOP) cut"
