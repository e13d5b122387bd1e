# ============================================================================
# Makefile : Murphi protocol models checked with rumur
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
CC      ?= cc
CFLAGS  := -O2 -mcx16 -pthread

MODELS  := walk_protocol slice_pipeline

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

# the walk model ends in a drained state, the clocked model idles in place
DEADLOCK_walk_protocol  := stuck
DEADLOCK_slice_pipeline := stuttering

# fix switches and the property that fails once each is turned off
COUNTEREXAMPLES := \
  walk_protocol:AW_IN_ORDER:valid_way_holds_its_reference_line \
  slice_pipeline:FORWARD_FROM_QUEUE:answer_is_not_the_latest_accepted_value \
  slice_pipeline:FORWARD_FROM_WRITTEN:answer_is_not_the_latest_accepted_value \
  slice_pipeline:CANCEL_KEEPS_FORWARDING:answer_is_not_the_latest_accepted_value \
  slice_pipeline:FETCH_WAITS_FOR_WT:valid_way_holds_its_reference_line \
  slice_pipeline:FREE_AFTER_EDGE4:entry_freed_with_a_parked_request

.PHONY: all rumur counterexamples clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# ---- tool --------------------------------------------------------------------
rumur:
	@command -v rumur >/dev/null 2>&1 || \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y rumur || \
	  { DEBIAN_FRONTEND=noninteractive apt-get update && \
	    DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "rumur is not installed"; exit 1; }

# ---- checkers ------------------------------------------------------------------
$(BUILD)/%.c: %.m Makefile | rumur
	@mkdir -p $(BUILD)
	rumur --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the checker exits 0 and prints its closing summary:
# an error, a deadlock, a cover never hit, a crash or the time limit all fail.
$(MODELS): %: $(BUILD)/%.run
	@echo "checking $* (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	 timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	 end=$$(date +%s); \
	 grep -E "^[[:space:]]+[0-9]+ states, " $(BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	 echo "  $$((end - start)) s, exit $$status, log $(BUILD)/$*.log"; \
	 if [ $$status -eq 124 ]; then echo "FAIL $*: time limit reached, run incomplete"; exit 1; fi; \
	 if [ $$status -ne 0 ]; then \
	   grep -A2 "error trace for" $(BUILD)/$*.log | tail -1; \
	   grep "not hit" $(BUILD)/$*.log; \
	   echo "FAIL $*"; exit 1; fi; \
	 grep -q "No error found" $(BUILD)/$*.log || { echo "FAIL $*: no closing summary"; exit 1; }; \
	 echo "PASS $*"

# ---- counterexamples -------------------------------------------------------------
# Each fix is turned off in a copy of its model, and the checker must fail on
# the property that the counterexample broke.
counterexamples: | rumur
	@mkdir -p $(BUILD)/counterexamples
	@fail=0; \
	 for item in $(COUNTEREXAMPLES); do \
	   model=$${item%%:*}; rest=$${item#*:}; switch=$${rest%%:*}; property=$$(echo $${rest#*:} | tr _ ' '); \
	   copy=$(BUILD)/counterexamples/$${model}_$${switch}; \
	   sed "s/^\(  $$switch *\): true;/\1: false;/" $$model.m > $$copy.m; \
	   grep -q "^  $$switch *: false;" $$copy.m || { echo "FAIL $$switch: switch not found"; fail=1; continue; }; \
	   if [ $$model = walk_protocol ]; then deadlock=$(DEADLOCK_walk_protocol); else deadlock=$(DEADLOCK_slice_pipeline); fi; \
	   rumur --deadlock-detection $$deadlock --threads $(THREADS) --output $$copy.c $$copy.m >/dev/null && \
	   $(CC) $(CFLAGS) -o $$copy.run $$copy.c && \
	   timeout $(LIMIT) $$copy.run > $$copy.log 2>&1; status=$$?; \
	   if [ $$status -ne 0 ] && grep -A2 "error trace for" $$copy.log | grep -qi "$$property"; then \
	     echo "PASS $$model with $$switch off fails on: $$property"; \
	   else \
	     echo "FAIL $$model with $$switch off: expected a failure on '$$property' (exit $$status)"; fail=1; \
	   fi; \
	 done; \
	 exit $$fail

clean:
	rm -rf $(BUILD)
