# Release 1.2 channel ECO on a patched copy of the frozen sources

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_APPLIED := $(ECO_SOURCE)/patches.txt

# Patched copy
# A hunk that needs an offset or fuzz fails too, because the patches must
# match the frozen sources exactly.
$(ECO_APPLIED): $(ECO_PATCHES) $(BENCH_SOURCES)
	@test -n "$(ECO_PATCHES)" || { echo "ECO: no patches in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  output=$$(patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q '^Hunk'; then \
	    echo "ECO: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# Bench runs of tb/bench.mk on the patched copy
ECO_BENCH_SOURCES = $(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))

# The patched bench and model on the frozen RTL
ECO_OLD_DIR := $(ECO_DIR)/bench_old
ECO_OLD_SOURCES = $(BENCH_RTL) $(addprefix $(ECO_SOURCE)/,$(filter-out $(BENCH_RTL),$(BENCH_SOURCES)))
ECO_MISMATCH := left on channel [0-3], expected [0-3]$$

.PHONY: eco-sources eco-bench eco-bench-old
eco-sources: $(ECO_APPLIED)

eco-bench: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

# Every run must end in BENCH FAIL with at least one translation on the old
# channel. A missing log or a run that did not reach its end fails the target.
eco-bench-old: $(ECO_APPLIED)
	@test -n "$(BENCH_RUNS)" || { echo "ECO: no bench runs defined"; exit 1; }
	@mkdir -p $(ECO_OLD_DIR)
	rm -f $(addprefix $(ECO_OLD_DIR)/,$(addsuffix .log,$(subst $(comma),-,$(subst =,_,$(BENCH_RUNS)))))
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_OLD_DIR) BENCH_SOURCES="$(ECO_OLD_SOURCES)" || true
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_OLD_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  if [ ! -s $$log ]; then echo "$$run: no log"; failed=1; continue; fi; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  mismatches=$$(grep -c '$(ECO_MISMATCH)' $$log); \
	  if echo "$$last" | grep -qE '^BENCH FAIL [0-9]+ checks failed$$' && [ $$mismatches -gt 0 ]; then verdict=CAUGHT; \
	  else verdict=MISSED; failed=1; fi; \
	  printf '%-24s %s %6d channel mismatches  %s\n' "$$run" $$verdict $$mismatches \
	    "$$(grep -m1 '$(ECO_MISMATCH)' $$log)"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ECO-BENCH-OLD PASS: every run caught the old channel mapping"; \
	else echo "ECO-BENCH-OLD FAIL"; fi; \
	exit $$failed

# Synthesis of the patched RTL for the ECO's equivalence check, by the
# top's own synthesis in a work folder of its own. The folder is emptied
# first, so that the netlist always follows the current patches and slice views.
ECO_SYNTH_WORK := $(ECO_DIR)/synth
ECO_VERILOG = $(abspath $(ECO_SOURCE)/rtl/atu_pkg.sv \
  $(filter-out %/atu_sram.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv)))

.PHONY: eco-synth
eco-synth: $(ECO_APPLIED)
	rm -rf $(ECO_SYNTH_WORK)
	$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/ganymede_atu/config.mk WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) \
	  SDC_FILE=$(TOP_SDC) VERILOG_FILES='$(ECO_VERILOG)' synth

# Channel ECO on the released top: flow/ganymede_atu/eco_channel.tcl edits
# the top ECO's 6_final.odb into the variant CHANNEL_ECO_VARIANT, and the
# final report and GDS follow as after the top ECO
CHANNEL_ECO_VARIANT ?= channel_eco
CHANNEL_ECO_RESULTS = $(TOP_WORK)/results/asap7/ganymede_atu/$(CHANNEL_ECO_VARIANT)

.PHONY: top-channel-eco
top-channel-eco:
	mkdir -p $(CHANNEL_ECO_RESULTS)
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ganymede_atu/eco_channel.tcl \
	  ECO_RESULTS=$(CHANNEL_ECO_RESULTS) RUN_LOG_NAME_STEM=$(CHANNEL_ECO_VARIANT)
	$(TOP_FLOW) FLOW_VARIANT=$(CHANNEL_ECO_VARIANT) do-6_report
	cp $(CHANNEL_ECO_RESULTS)/6_1_fill.sdc $(CHANNEL_ECO_RESULTS)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=$(CHANNEL_ECO_VARIANT) do-gds

# R42: the top ECO's database reopens in a new session and takes an
# incremental route with no violation; the fault extracts first and must fail
REOPEN_VARIANT ?= $(TOP_ECO_VARIANT)
REOPEN_RUN = $(TOP_FLOW) FLOW_VARIANT=$(REOPEN_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/reopen_check.tcl
.PHONY: top-reopen-check top-reopen-check-fault
top-reopen-check:
	$(REOPEN_RUN) REOPEN_EXTRACT=0 REOPEN_ITERATIONS=8 REOPEN_OUT=$(abspath $(ECO_DIR))/reopen.rpt \
	  RUN_LOG_NAME_STEM=reopen_check

top-reopen-check-fault:
	! $(REOPEN_RUN) REOPEN_EXTRACT=1 REOPEN_ITERATIONS=1 REOPEN_OUT=$(abspath $(ECO_DIR))/reopen_fault.rpt \
	  RUN_LOG_NAME_STEM=reopen_check_fault
