ROOT := $(abspath $(CURDIR)/..)
OUT := $(ROOT)/build/model
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
LIMIT := 300

MODELS := edge_slot pairing_pipeline

# variants that must fail, as name:model:sed expression
VARIANTS := \
  early_reuse:edge_slot:s/EARLY_REUSE:\ false/EARLY_REUSE:\ true/ \
  short_drain:edge_slot:s/WINDOW:\ 4/WINDOW:\ 3/ \
  short_window:edge_slot:s/WINDOW:\ 4/WINDOW:\ 2/ \
  two_bypass:pairing_pipeline:s/BYPASS_REGISTERS:\ 3/BYPASS_REGISTERS:\ 2/ \
  oldest_first:pairing_pipeline:s/NEWEST_FIRST:\ true/NEWEST_FIRST:\ false/ \
  raw_scrub:pairing_pipeline:s/SCRUB_BYPASS:\ true/SCRUB_BYPASS:\ false/ \
  stale_copy:pairing_pipeline:s/STALE_SCRUB_COPY:\ false/STALE_SCRUB_COPY:\ true/ \
  hidden_retire:pairing_pipeline:s/RETIRE_COPY:\ true/RETIRE_COPY:\ false/ \
  bare_match:pairing_pipeline:s/MATCH_WITH_UPDATE:\ true/MATCH_WITH_UPDATE:\ false/ \
  short_live:pairing_pipeline:s/DECISION_YOUNG_STEPS:\ YOUNG_STEPS/DECISION_YOUNG_STEPS:\ YOUNG_STEPS\ -\ 1/ \
  long_live:pairing_pipeline:s/DECISION_YOUNG_STEPS:\ YOUNG_STEPS/DECISION_YOUNG_STEPS:\ YOUNG_STEPS\ +\ 1/

.PHONY: model counterexamples clean
.SECONDARY:

model: $(MODELS:%=$(OUT)/%.pass) counterexamples

$(OUT)/%.c: %.m
	@mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only if it completes inside the limit with no error
$(OUT)/%.pass: $(OUT)/%
	@rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; echo "model $* failed or did not complete"; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	grep -A2 "State Space Explored" $(OUT)/$*.log | tail -1 | tee $@

counterexamples: $(MODELS:%=%.m)
	@mkdir -p $(OUT)/variants
	@set -e; for v in $(VARIANTS); do \
	  name=$${v%%:*}; rest=$${v#*:}; model=$${rest%%:*}; edit=$${rest#*:}; \
	  sed "$$edit" $$model.m > $(OUT)/variants/$$name.m; \
	  if cmp -s $$model.m $(OUT)/variants/$$name.m; then echo "variant $$name changes nothing"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $(OUT)/variants/$$name.c $(OUT)/variants/$$name.m; \
	  $(CC) $(CFLAGS) -o $(OUT)/variants/$$name $(OUT)/variants/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(OUT)/variants/$$name > $(OUT)/variants/$$name.log 2>&1; then \
	    echo "variant $$name found no error"; exit 1; fi; \
	  grep -q "error trace" $(OUT)/variants/$$name.log || { echo "variant $$name did not give a trace"; exit 1; }; \
	  printf '%-14s %s\n' $$name "$$(grep -m1 -E 'Assertion failed|invariant' $(OUT)/variants/$$name.log | sed 's/.*: //')"; \
	done

clean:
	rm -rf $(OUT)
