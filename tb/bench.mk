# Top-level testbench under Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_JOBS := 4
BENCH_PERIOD_NS := 1.25

BENCH_RTL = rtl/atu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES = $(BENCH_RTL) model/atu_ref_pkg.sv $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard tb/*.sv))

# One run per entry, named by its plusargs; a comma separates plusargs
BENCH_RUNS := test=workload test=misses test=errors test=config test=core_reset test=ring_reset \
              test=backpressure test=replace test=random,seed=1 test=random,seed=2

comma := ,

$(BENCH_DIR)/Vganymede_atu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module ganymede_atu_tb -Mdir $(BENCH_DIR)/obj -o ../Vganymede_atu_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench
bench: $(BENCH_DIR)/Vganymede_atu_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/Vganymede_atu_tb $$plusargs > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -m1 '^BENCH FAIL' $$log)"; \
	done; \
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
