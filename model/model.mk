# Ordering models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/..)/build/murphi
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --threads 1 --deadlock-detection stuttering
MODEL_CC := gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# Checked sizes, each a model file and the constants that differ from it
MODEL_CHECKS := messages messages_4 bank_pipeline bank_pipeline_writes

messages_model := messages
messages_4_model := messages
messages_4_set := REQUESTS=4 FLUSHES=0
bank_pipeline_model := bank_pipeline
bank_pipeline_writes_model := bank_pipeline
bank_pipeline_writes_set := OPS=6 READS=false

# Rule variants, each of which must give a counterexample
MODEL_VARIANTS := kill_at_dram_return hold_after_miss_only \
	read_waits_for_write_only fence_marks_sealed_only \
	fence_ignores_relocations miss_read_late match_passes_bad_entry \
	parked_not_checked retire_from_pulse fence_early merge_behind_stop

kill_at_dram_return_model := messages
kill_at_dram_return_set := KILL_AT_DRAM_RETURN=true INJECTIONS=0 DRAM_ERRORS=0
hold_after_miss_only_model := messages
hold_after_miss_only_set := HOLD_AFTER_MISS_ONLY=true INJECTIONS=0 DRAM_ERRORS=0
read_waits_for_write_only_model := messages
read_waits_for_write_only_set := READ_WAITS_FOR_WRITE_ONLY=true INJECTIONS=0
fence_marks_sealed_only_model := messages
fence_marks_sealed_only_set := FENCE_MARKS_SEALED_ONLY=true INJECTIONS=0 DRAM_ERRORS=0
fence_ignores_relocations_model := messages
fence_ignores_relocations_set := FENCE_IGNORES_RELOCATIONS=true INJECTIONS=0 DRAM_ERRORS=0
miss_read_late_model := messages
miss_read_late_set := MISS_READ_LATE=true INJECTIONS=0 DRAM_ERRORS=0
match_passes_bad_entry_model := messages
match_passes_bad_entry_set := MATCH_PASSES_BAD_ENTRY=true DRAM_ERRORS=0
parked_not_checked_model := bank_pipeline
parked_not_checked_set := PARKED_NOT_CHECKED=true
retire_from_pulse_model := bank_pipeline
retire_from_pulse_set := RETIRE_FROM_PULSE=true
fence_early_model := bank_pipeline
fence_early_set := FENCE_EARLY=true
merge_behind_stop_model := bank_pipeline
merge_behind_stop_set := MERGE_BEHIND_STOP=true

# Copy a model with its constants set, then generate and compile the checker
define model_build
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating from $($(1)_model).m $($(1)_set)"
	@cp $(MODEL_DIR)/murphi/$($(1)_model).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name : " $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run a checker under the time limit and keep its output
define model_run
	@echo "model $(1): checking, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	echo $$? > $(MODEL_BUILD)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(MODEL_BUILD)/$(1).seconds
endef

.PHONY: model model-variants

model: $(MODEL_CHECKS:%=model-check-%)

model-variants: $(MODEL_VARIANTS:%=model-variant-%)

model-check-%:
	$(call model_build,$*)
	$(call model_run,$*)
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	seconds=$$(cat $(MODEL_BUILD)/$*.seconds); \
	explored=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' '); \
	if [ "$$status" = 124 ]; then \
	  echo "model $*: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass,$$explored $$seconds s wall"

model-variant-%:
	$(call model_build,$*)
	$(call model_run,$*)
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then \
	  echo "variant $*: FAIL, no counterexample within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if ! grep -q 'error trace for' $(MODEL_BUILD)/$*.log; then \
	  echo "variant $*: FAIL, the model passed without the rule"; exit 1; \
	fi; \
	steps=$$(grep -c '^Rule' $(MODEL_BUILD)/$*.log); \
	failure=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1 | tr -s ' \t' ' '); \
	echo "variant $*: counterexample of $$steps steps,$$failure"
