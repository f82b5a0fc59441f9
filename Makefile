# GANYMEDE-ATU build: bench, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF := signoff

-include tb/bench.mk
-include model/murphi/model.mk
-include flow/flow.mk
-include tests/checks.mk
-include flow/analysis.mk
-include flow/busplan.mk
-include flow/handoff.mk
-include eco/eco.mk

.PHONY: help lock function ci signoff

help:
	@echo "make bench      testbench runs on the RTL (Verilator)"
	@echo "make model      Murphi models (rumur), outside CI"
	@echo "make ci         what CI runs on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

lock:
	$(SIGNOFF) lock

# Bench, design and lock checks at both levels
function:
	$(SIGNOFF) run signoff/atu_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/ganymede_atu.toml --only lock,design,bench

# Every level from a clean checkout to GDS, then sign-off in full and the
# project's own checks. The slice's sign-off runs beside the top's flow on
# SIGNOFF_SIDE_THREADS, and flat timing and the scan checks beside the top's
# sign-off (flow/signoff_run.sh). Each step's start and end go to the stage
# log, which the next call reads to go on where a cut-off run stopped.
SIGNOFF_RUN := $(BUILD)/signoff_run
SIGNOFF_THREADS ?= 8
SIGNOFF_SIDE_THREADS ?= 6
SIGNOFF_STEPS := slice-final slice-eco slice-views-final top-final top-eco top-eco-fix slice-signoff top-signoff \
                 flat-timing scan-shift-final utilization
STEP_LOG = $(SIGNOFF_RUN)/stages.txt

signoff:
	mkdir -p $(SIGNOFF_RUN)
	flow/signoff_run.sh $(SIGNOFF_RUN) "$(MAKE)"

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff-slice-final:
	$(MAKE) slice-final FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-slice-eco:
	$(MAKE) slice-eco FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-slice-views-final:
	$(MAKE) slice-views SLICE_VIEW_SOURCE=6_final FLOW_VARIANT=eco FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-top-final:
	$(MAKE) top-final FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-top-eco:
	$(MAKE) top-eco FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-top-eco-fix:
	$(MAKE) top-eco-fix FLOW_THREADS=$(SIGNOFF_THREADS)
signoff-slice-signoff:
	$(SIGNOFF) run signoff/atu_slice.toml -j $(SIGNOFF_SIDE_THREADS) --out $(SIGNOFF_RUN)/atu_slice
signoff-top-signoff:
	$(SIGNOFF) run signoff/ganymede_atu.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUN)/ganymede_atu
signoff-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=$(SIGNOFF_RUN)/flat_timing
signoff-scan-shift-final:
	$(MAKE) checks SCAN_STAGE=6_final SCAN_SLICE_ODB=$(SLICE_ECO_RESULTS)/6_final.odb
signoff-utilization:
	$(MAKE) slice-util top-util UTIL_STAGE=6_final SLICE_RESULTS=$(SLICE_ECO_RESULTS) TOP_RESULTS=$(TOP_ECO_RESULTS)

# What CI runs on every landing: the function checks with mutants at both
# levels beside the slice flow through global placement, then the early
# constraint runs on the placed slice and the synthesized top, coverage, and
# the state crossing bench
CI := $(BUILD)/ci
CI_SIGNOFF_CORES := 4

ci:
	rm -rf $(CI) && mkdir -p $(CI)
	$(SIGNOFF) lock
	set -o pipefail; \
	  ( $(SIGNOFF) run signoff/ganymede_atu.toml --only lock,design,bench,mutants -j $(CI_SIGNOFF_CORES) \
	      --out $(CI)/top_function > $(CI)/top_function.log 2>&1; echo $$? > $(CI)/top_function.rc ) & \
	  ( $(SIGNOFF) run signoff/atu_slice.toml --only lock,design,bench,mutants -j $(CI_SIGNOFF_CORES) \
	      --out $(CI)/slice_function > $(CI)/slice_function.log 2>&1; echo $$? > $(CI)/slice_function.rc ) & \
	  flow_status=0; \
	  $(MAKE) flow-ci slice-place slice-views top-synth FLOW_THREADS=4 SLICE_RESULTS=$(SLICE_RESULTS) > $(CI)/flow.log 2>&1 || flow_status=$$?; \
	  wait; \
	  tail -3 $(CI)/top_function.log $(CI)/slice_function.log; \
	  tail -30 $(CI)/flow.log; \
	  test $$flow_status -eq 0 && test "$$(cat $(CI)/top_function.rc)" = 0 && test "$$(cat $(CI)/slice_function.rc)" = 0
	$(SIGNOFF) run signoff/atu_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(CI)/slice_early
	$(SIGNOFF) run signoff/ganymede_atu.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice=$(SLICE_RESULTS) --out $(CI)/top_early
	$(MAKE) coverage COVERAGE_DIR=$(CI)/coverage
	$(MAKE) state-crossing BENCH_DIR=$(CI)/bench BENCH_JOBS=4
