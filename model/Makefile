# ==============================================================================
# Makefile : Murphi, cycle and reference model runs
# ==============================================================================

PYTHON      ?= python3
RUMUR       ?= rumur
CC          ?= cc
THREADS     ?= 3
TIME_LIMIT  ?= 300
CYCLE_FLAGS ?=
BUILD       ?= ../build/models
CASES       := ../tests/cases

# Murphi runs: cells in the buffer, pausable lists, drain check, cells on
# list 0 and on list 1, list 1 only for both readers
PIPELINE_RUNS := pipeline_order pipeline_pause pipeline_drain pipeline_pause_drain pipeline_list
pipeline_order_SIZES       := 3 0 false 2 1 true
pipeline_pause_SIZES       := 2 1 false 2 2 true
pipeline_drain_SIZES       := 2 0 true  2 2 false
pipeline_pause_drain_SIZES := 1 2 true  1 1 true
pipeline_list_SIZES        := 4 1 true  4 0 false

MURPHI_LOGS := $(patsubst %,$(BUILD)/%.log,messages $(PIPELINE_RUNS))

.PHONY: model murphi murphi-faults cycle traces tools
.SECONDARY:

model: murphi traces cycle

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: C compiler $(CC) not found" >&2; exit 1; }
	@command -v $(PYTHON) > /dev/null || { echo "model: $(PYTHON) not found" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Murphi models
# ------------------------------------------------------------------------------
$(BUILD)/messages.m: murphi/mcb_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_%.m: murphi/mcb_pipeline.m | $(BUILD)
	set -- $($(notdir $(basename $@))_SIZES); \
	sed -e "s/^  MAX_CELLS     : .*;/  MAX_CELLS     : $$1;/" \
	    -e "s/^  PAUSE_LISTS   : .*;/  PAUSE_LISTS   : $$2;/" \
	    -e "s/^  DRAIN_CHECK   : .*;/  DRAIN_CHECK   : $$3;/" \
	    -e "s/^  LIST_0_CELLS  : .*;/  LIST_0_CELLS  : $$4;/" \
	    -e "s/^  LIST_1_CELLS  : .*;/  LIST_1_CELLS  : $$5;/" \
	    -e "s/^  LIST_1_BOTH   : .*;/  LIST_1_BOTH   : $$6;/" $< > $@

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# One run at a time, each within the time limit; a verifier that times out fails.
$(BUILD)/pipeline_order.log: | $(BUILD)/messages.log
$(BUILD)/pipeline_pause.log: | $(BUILD)/pipeline_order.log
$(BUILD)/pipeline_drain.log: | $(BUILD)/pipeline_pause.log
$(BUILD)/pipeline_pause_drain.log: | $(BUILD)/pipeline_drain.log
$(BUILD)/pipeline_list.log: | $(BUILD)/pipeline_pause_drain.log

$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "---- $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	grep -v "states explored in" $@.run > $@.tmp; rm -f $@.run; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached" >> $@.tmp; fi; \
	grep -E "error|Assertion|deadlock|states, |No error|time limit|run time" $@.tmp; \
	if [ $$status -ne 0 ]; then mv $@.tmp $@.failed; echo "$*: failed, see $@.failed" >&2; exit 1; fi; \
	mv $@.tmp $@

murphi: $(MURPHI_LOGS)

# ------------------------------------------------------------------------------
# Pair rules broken, each must fail
# ------------------------------------------------------------------------------
# The pipeline model at the size of pipeline_drain, with one rule of the pair
# step or the pair release changed. One thread keeps the search breadth-first,
# so each run stops on the same shortest counterexample.
PAIR_FAULTS := pair_destined pair_kept pair_head

pair_destined_EDIT  := s/if common(resolve\[b\].mask, logical\[half_one\].bitmap) = 0 then/if true then/
pair_destined_ERROR := cell released with copies left
pair_kept_EDIT      := s/^        if paired\[bank\] then/        if false then/
pair_kept_ERROR     := no progress while draining
pair_head_EDIT      := s/if forall r : reader_t do head\[r\]\[p\] != half_one end then/if true then/
pair_head_ERROR     := cell released with copies left

$(BUILD)/fault_%.m: $(BUILD)/pipeline_drain.m
	sed -e '$($*_EDIT)' $< > $@
	@if cmp -s $< $@; then echo "model: fault $* changes nothing" >&2; rm -f $@; exit 1; fi

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m | tools
	$(RUMUR) --threads 1 --pack-state off --output $@ $<

expect_fault = echo "---- $(1), must fail"; \
    timeout $(TIME_LIMIT) $(BUILD)/fault_$(1).verifier > $(BUILD)/fault_$(1).log 2>&1; status=$$?; \
    grep -E "Assertion failed|states, " $(BUILD)/fault_$(1).log; \
    test $$status -eq 1 && grep -qF '$(2)' $(BUILD)/fault_$(1).log \
    || { echo "model: fault $(1) did not fail with '$(2)'" >&2; exit 1; }

murphi-faults: $(patsubst %,$(BUILD)/fault_%.verifier,$(PAIR_FAULTS))
	@$(call expect_fault,pair_destined,$(pair_destined_ERROR))
	@$(call expect_fault,pair_kept,$(pair_kept_ERROR))
	@$(call expect_fault,pair_head,$(pair_head_ERROR))
	@echo "pipeline model failed on every broken pair rule"

# ------------------------------------------------------------------------------
# Trace checker and reference model
# ------------------------------------------------------------------------------
traces: | $(BUILD) tools
	$(PYTHON) check_trace.py $(CASES)/trace_small.trace
	@echo "---- corrupted trace, must fail"
	@if $(PYTHON) check_trace.py $(CASES)/trace_copy_order.trace; then \
	  echo "traces: corrupted trace passed" >&2; exit 1; fi
	$(PYTHON) cycle_model.py --trace $(BUILD)/cycle.trace --cycles 6000
	$(PYTHON) check_trace.py $(BUILD)/cycle.trace

# ------------------------------------------------------------------------------
# Cycle model
# ------------------------------------------------------------------------------
cycle: | $(BUILD) tools
	$(PYTHON) cycle_model.py $(CYCLE_FLAGS) > $(BUILD)/cycle.log 2>&1; status=$$?; \
	cat $(BUILD)/cycle.log; exit $$status
