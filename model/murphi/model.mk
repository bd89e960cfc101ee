# MURPHI MODELS
MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
MURPHI_RUNS := messages messages_restart pipeline pipeline_startup
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_RUMUR := rumur --deadlock-detection off --quiet

# The start-up run waits for a presence set per carrier, and with two threads its 8.5 million
# states take longer than the time-out
MURPHI_THREADS_pipeline_startup := 4

# Search depth in rules (0 = whole state space); a pipeline cycle is four rules
MURPHI_BOUND_messages := 0
MURPHI_BOUND_messages_restart := 30
MURPHI_BOUND_pipeline := 200
MURPHI_BOUND_pipeline_startup := 200
MURPHI_BOUND_pipeline_direct := 200
MURPHI_BOUND_pipeline_direct_startup := 200

# Each finding is a model with one proposed change turned off and the property it then breaks.
# The window spaces advances in the model, so findings that need consecutive advances or a start
# in the cycle of a lowering use the direct read of the first structure.
MURPHI_FINDINGS := \
  messages_restart:FIX_HOLD_EPOCH:no_presence_bit_behind_P \
  messages:FIX_STREAM_HEAD:window_drains_once_the_carriers_stop \
  messages:FIX_FAILED_START:header_refused_against_the_number_of_a_failed_fragment \
  messages:FIX_START_HELD:header_refused_against_the_number_of_a_failed_fragment \
  pipeline:FIX_PICK_CLAIMS:P_never_passes_a_slot_a_lane_holds \
  pipeline_direct_startup:FIX_FLAG_ON_LOAD:P_never_passes_a_slot_a_lane_holds \
  pipeline_direct:FIX_RELEASE_GAP:record_released_with_no_room_in_the_egress \
  pipeline:FIX_FAIL_DRAIN:presence_set_before_the_data_is_in_the_bank
MURPHI_FINDING_MODELS := $(MURPHI_RUNS) pipeline_direct pipeline_direct_startup

.PHONY: model model-findings

model: $(MURPHI_RUNS:%=$(MURPHI_BUILD)/%.pass)

# Constants each run changes in its model. The restart run leaves out lane soft reset and the
# drain check to fit the time limit.
MURPHI_SET_messages_restart := RESTART:true SOFT_RESET:false DRAIN:false
MURPHI_SET_pipeline_startup := STARTUP:true
MURPHI_SET_pipeline_direct := WINDOW:false
MURPHI_SET_pipeline_direct_startup := WINDOW:false STARTUP:true

# Rumur has no include, so each model is joined after the shared sizes, types and arithmetic
MURPHI_MESSAGES_RUNS := messages messages_restart
MURPHI_PIPELINE_RUNS := pipeline pipeline_startup pipeline_direct pipeline_direct_startup
$(MURPHI_MESSAGES_RUNS:%=$(MURPHI_BUILD)/%.m): $(MURPHI_SOURCE)/common.m $(MURPHI_SOURCE)/messages.m
$(MURPHI_PIPELINE_RUNS:%=$(MURPHI_BUILD)/%.m): $(MURPHI_SOURCE)/common.m $(MURPHI_SOURCE)/pipeline.m

$(MURPHI_BUILD)/%.m: $(MURPHI_SOURCE)/common.m
	mkdir -p $(MURPHI_BUILD)
	cat $^ > $@
	for setting in $(MURPHI_SET_$*); do \
	  name=$${setting%%:*}; value=$${setting#*:}; \
	  sed -i "s/^\( *$$name:\) [a-z]*;/\1 $$value;/" $@; \
	  grep -q "^ *$$name: $$value;" $@ || exit 1; \
	done

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	$(MURPHI_RUMUR) --threads $(or $(MURPHI_THREADS_$*),$(MURPHI_THREADS)) --bound $(MURPHI_BOUND_$*) --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# A run passes only on the verifier's own success line; a time-out or crash fails
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.bin
	rm -f $@
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || true
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | grep "states" > $@
	cat $@

# Each variant must break the property named in its finding
model-findings: $(MURPHI_FINDING_MODELS:%=$(MURPHI_BUILD)/%.m)
	mkdir -p $(MURPHI_BUILD)/findings
	set -e; for finding in $(MURPHI_FINDINGS); do \
	  name=$${finding%%:*}; rest=$${finding#*:}; fix=$${rest%%:*}; \
	  property=$$(echo $${rest#*:} | tr _ ' '); \
	  variant=$(MURPHI_BUILD)/findings/$$name.$$fix; \
	  sed "s/^\( *$$fix:\) true;/\1 false;/" $(MURPHI_BUILD)/$$name.m > $$variant.m; \
	  grep -q "$$fix: false;" $$variant.m; \
	  bound=$$(case $$name in messages) echo $(MURPHI_BOUND_messages);; \
	    messages_restart) echo $(MURPHI_BOUND_messages_restart);; \
	    pipeline) echo $(MURPHI_BOUND_pipeline);; pipeline_startup) echo $(MURPHI_BOUND_pipeline_startup);; \
	    pipeline_direct) echo $(MURPHI_BOUND_pipeline_direct);; \
	    pipeline_direct_startup) echo $(MURPHI_BOUND_pipeline_direct_startup);; esac); \
	  $(MURPHI_RUMUR) --threads $(MURPHI_THREADS) --bound $$bound --output $$variant.c $$variant.m; \
	  $(CC) $(MURPHI_CFLAGS) -o $$variant.bin $$variant.c -lpthread; \
	  timeout $(MURPHI_TIMEOUT) $$variant.bin > $$variant.log 2>&1 || true; \
	  grep -q "$$property" $$variant.log || { echo "$$name without $$fix does not break: $$property"; exit 1; }; \
	  echo "$$name without $$fix breaks: $$property"; \
	done
