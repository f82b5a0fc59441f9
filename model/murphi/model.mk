# Murphi models of the slice messages and pipeline (rumur), outside CI

SHELL := /bin/bash
BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16 -pthread

# The message model checks liveness, and the pipeline model checks that a
# draining slice never stops, so each needs its own deadlock mode.
MODEL_DEADLOCK = $(if $(filter messages%,$(notdir $@)),off,stuttering)

# Models as written
$(MODEL_DIR)/messages.m: $(MODEL_SOURCE)/atu_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline.m: $(MODEL_SOURCE)/atu_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Counterexamples: each copy drops one rule and must fail
$(MODEL_DIR)/messages_dram_keeps_reads.m: $(MODEL_SOURCE)/atu_messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  DRAM_CANCELS : true;/  DRAM_CANCELS : false;/' $< > $@
	grep -q '^  DRAM_CANCELS : false;' $@

$(MODEL_DIR)/messages_overlapping_sweeps.m: $(MODEL_SOURCE)/atu_messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  ONE_SWEEP : true;/  ONE_SWEEP : false;/' $< > $@
	grep -q '^  ONE_SWEEP : false;' $@

$(MODEL_DIR)/pipeline_room_without_l2.m: $(MODEL_SOURCE)/atu_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  ROOM_COUNTS_L2 : true;/  ROOM_COUNTS_L2 : false;/' $< > $@
	grep -q '^  ROOM_COUNTS_L2 : false;' $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(MODEL_DEADLOCK) \
	  --output $@.c $< > $@.rumur.log 2>&1 || { cat $@.rumur.log; exit 1; }
	gcc $(MODEL_CFLAGS) -o $@ $@.c

MODEL_PASS := messages pipeline

# Name and the property that its trace must break. With several threads the
# first trace found varies, so the overlapping sweeps and the queue overflow
# are matched on a part of the message.
define MODEL_FAIL
messages_dram_keeps_reads|host disabled with work still in flight
messages_overlapping_sweeps|sweep_valid
pipeline_room_without_l2|queue overflow
endef
export MODEL_FAIL

MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_PASS) \
                     messages_dram_keeps_reads messages_overlapping_sweeps pipeline_room_without_l2)

.PHONY: model

model: $(MODEL_VERIFIERS)
	@failed=0; \
	for name in $(MODEL_PASS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then verdict=PASS; \
	  elif [ $$status -eq 124 ]; then verdict="FAIL (over $(MODEL_SECONDS) s)"; failed=1; \
	  else verdict="FAIL ($$(grep -m1 -A2 'error trace for' $$log | tail -1 | sed 's/^\s*//'))"; failed=1; fi; \
	  printf '%-30s %s  %s\n' $$name "$$(grep -m1 'states,' $$log | sed 's/^\s*//')" "$$verdict"; \
	done; \
	while IFS='|' read -r name property; do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -A2 'error trace for' $$log | grep -qF "$$property"; then verdict="PASS (fails as expected: $$property)"; \
	  else verdict="FAIL (expected a trace breaking: $$property)"; failed=1; fi; \
	  printf '%-30s %s  %s\n' $$name "$$(grep -m1 'states,' $$log | sed 's/^\s*//')" "$$verdict"; \
	done <<< "$$MODEL_FAIL"; \
	exit $$failed
