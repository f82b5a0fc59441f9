# Top-level testbench under Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_JOBS := 4
BENCH_PERIOD_NS := 1.25

BENCH_RTL = rtl/atu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES = $(BENCH_RTL) model/atu_ref_pkg.sv $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard tb/*.sv))

# One run per entry, named by its plusargs; a comma separates plusargs
BENCH_RUNS := test=workload test=misses test=errors test=config test=core_reset test=ring_reset \
              test=backpressure test=drain test=replace test=random,seed=1 test=random,seed=2

comma := ,

$(BENCH_DIR)/Vganymede_atu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module ganymede_atu_tb -Mdir $(BENCH_DIR)/obj -o ../Vganymede_atu_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Host state crossing with one state bit synchronized a ring_clk cycle late.
# It forces a synchronizer inside the design, which the sign-off bench must
# not do, so it is a bench of its own.
STATE_CROSSING_DIR = $(BENCH_DIR)/state_crossing
STATE_CROSSING_SOURCES = $(filter-out %/ganymede_atu_tb.sv %/atu_dram_model.sv,$(BENCH_SOURCES)) \
                         tests/state_crossing/state_crossing_tb.sv
STATE_CROSSING_COMMAND = $(STATE_CROSSING_DIR)/Vstate_crossing_tb +period_ns=$(BENCH_PERIOD_NS)
STATE_CROSSING_LOG = $(STATE_CROSSING_DIR)/state_crossing.log

# Runs a bench binary and prints its verdict line: $(1) the run's name, $(2)
# the command, $(3) the log
bench_run = start=$$(date +%s.%N); \
	  $(2) > $(3) 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(3); then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$(1)" $$verdict $$seconds "$$(grep -m1 '^BENCH FAIL' $(3))"

.PHONY: bench
bench: $(BENCH_DIR)/Vganymede_atu_tb $(STATE_CROSSING_DIR)/Vstate_crossing_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  $(call bench_run,$$run,$(BENCH_DIR)/Vganymede_atu_tb $$plusargs,$$log); \
	done; \
	$(call bench_run,state_crossing,$(STATE_CROSSING_COMMAND),$(STATE_CROSSING_LOG)); \
	exit $$failed

$(STATE_CROSSING_DIR)/Vstate_crossing_tb: $(STATE_CROSSING_SOURCES)
	@mkdir -p $(STATE_CROSSING_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module state_crossing_tb -Mdir $(STATE_CROSSING_DIR)/obj -o ../Vstate_crossing_tb \
	  $(STATE_CROSSING_SOURCES) > $(STATE_CROSSING_DIR)/build.log 2>&1 \
	  || { tail -40 $(STATE_CROSSING_DIR)/build.log; exit 1; }

.PHONY: state-crossing
state-crossing: $(STATE_CROSSING_DIR)/Vstate_crossing_tb
	@failed=0; \
	$(call bench_run,state_crossing,$(STATE_CROSSING_COMMAND),$(STATE_CROSSING_LOG)); \
	exit $$failed

# Sign-off coverage at both levels, held in CI from RTL freeze on
SIGNOFF ?= signoff
COVERAGE_DIR = $(BUILD)/coverage
COVERAGE_CORES := 4

# Both levels always run, so that a failure at one does not hide the other
.PHONY: coverage
coverage:
	@failed=0; \
	for level in atu_slice ganymede_atu; do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -v -j $(COVERAGE_CORES) \
	    --out $(COVERAGE_DIR)/$$level || failed=1; \
	done; \
	exit $$failed
