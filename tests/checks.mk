# Own short checks beside sign-off: four-state reset simulation and scan shift simulation

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks

CHECK_RTL = rtl/atu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
CHECK_MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: checks checks-fault four-state four-state-fault

checks: four-state scan-shift

checks-fault: four-state-fault scan-shift-fault scan-shift-skew-fault scan-shift-scan-en-fault

# Four-state reset check
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_FAULT_DIR := $(CHECKS_DIR)/four_state_fault
FOUR_STATE_PATCH := tests/cases/four_state_no_reset.patch

# $(1) holds the rtl/ folder to simulate, $(2) is the work folder
define four_state_sim
@iverilog -g2012 -s four_state_tb -o $(2)/four_state.vvp \
  $(addprefix $(1)/,$(CHECK_RTL)) $(CHECK_MODELS) tests/four_state/four_state_tb.sv \
  > $(2)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(2)/compile.log | tail -20; exit 1; }
@vvp -n $(2)/four_state.vvp > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
endef

four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_sim,.,$(FOUR_STATE_DIR))
	@grep '^FOUR-STATE' $(FOUR_STATE_DIR)/run.log
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log && ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/run.log

# The same run on a copy of the RTL with one reset taken out, which must fail.
# Icarus takes the else branch of an if on X, so a register that its own
# logic loads from known inputs recovers without its reset and goes unseen.
# The patch takes the reset off a register that holds its value.
four-state-fault:
	@rm -rf $(FOUR_STATE_FAULT_DIR) && mkdir -p $(FOUR_STATE_FAULT_DIR)
	@cp -r rtl $(FOUR_STATE_FAULT_DIR)/rtl
	@patch --batch --forward -p1 -d $(FOUR_STATE_FAULT_DIR) < $(FOUR_STATE_PATCH) > $(FOUR_STATE_FAULT_DIR)/patch.log \
	  || { cat $(FOUR_STATE_FAULT_DIR)/patch.log; echo "four-state-fault: $(FOUR_STATE_PATCH) does not apply to rtl/"; exit 1; }
	$(call four_state_sim,$(FOUR_STATE_FAULT_DIR),$(FOUR_STATE_FAULT_DIR))
	@grep -m 3 '^FOUR-STATE FAIL' $(FOUR_STATE_FAULT_DIR)/run.log || true
	@grep '^FOUR-STATE \(PASS\|FAIL:\)' $(FOUR_STATE_FAULT_DIR)/run.log || true
	@if grep -q '^FOUR-STATE PASS' $(FOUR_STATE_FAULT_DIR)/run.log || ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_FAULT_DIR)/run.log; then \
	  echo "four-state-fault: the check missed the reset taken out by $(FOUR_STATE_PATCH)"; exit 1; \
	fi
	@echo "four-state-fault: the missing reset is detected"

# Scan shift simulation of the placed (later routed) netlists
SCAN_DIR := $(BUILD)/scan
SCAN_JOBS ?= 4
SCAN_STAGE ?= 3_place
SCAN_SLICE_ODB ?= $(BUILD)/flow/atu_slice/results/asap7/atu_slice/base/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= $(BUILD)/flow/ganymede_atu/results/asap7/ganymede_atu/$(if $(filter 6_final,$(SCAN_STAGE)),eco,base)/$(SCAN_STAGE).odb
SCAN_BREAK := tests/cases/scan_break_chain.tcl
SCAN_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_L.v

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fault scan-shift-skew-fault scan-shift-scan-en-fault

scan-shift: scan-shift-slice scan-shift-top

# Cell models from the kit's Liberty. It has no model of the clock gate, which comes from tb/models.
SCAN_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_*.lib*)))

$(SCAN_DIR)/cells.v:
	@mkdir -p $(SCAN_DIR)
	@test -n "$(strip $(SCAN_LIBERTY))" || { echo "scan-shift: no ASAP7 Liberty found under FLOW_HOME"; exit 1; }
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp" \
	  > /dev/null && mv $@.tmp $@

# Netlists written from the databases. Each netlist also depends on a file
# naming its database, so that a change of stage writes it again.
$(SCAN_DIR)/slice/source: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(SCAN_SLICE_ODB)) | cmp -s - $@ || echo $(abspath $(SCAN_SLICE_ODB)) > $@

$(SCAN_DIR)/top/source: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(SCAN_TOP_ODB)) | cmp -s - $@ || echo $(abspath $(SCAN_TOP_ODB)) > $@

FORCE:

$(SCAN_DIR)/slice/atu_slice.v: $(SCAN_SLICE_ODB) $(SCAN_DIR)/slice/source tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

$(SCAN_DIR)/top/ganymede_atu.v: $(SCAN_TOP_ODB) $(SCAN_DIR)/top/source tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

# Chains counted in each netlist; the top passes through the slices' chains
$(SCAN_DIR)/slice/chains.args: $(SCAN_DIR)/slice/atu_slice.v tests/scan/chains.tcl
	@tclsh tests/scan/chains.tcl $< 4 > $@.tmp 2> $(@D)/chains.log && mv $@.tmp $@ \
	  || { cat $(@D)/chains.log; rm -f $@.tmp; exit 1; }

$(SCAN_DIR)/top/chains.args: $(SCAN_DIR)/top/ganymede_atu.v $(SCAN_DIR)/slice/chains.args tests/scan/chains.tcl
	@tclsh tests/scan/chains.tcl $< 16 atu_slice $(SCAN_DIR)/slice/chains.args > $@.tmp 2> $(@D)/chains.log && mv $@.tmp $@ \
	  || { cat $(@D)/chains.log; rm -f $@.tmp; exit 1; }

# $(1) is the work folder, $(2) the design and its chain count as defines, $(3) the netlists
define scan_shift_build
@verilator --binary --timing -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique $(2) --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
  -Mdir $(1)/obj -o ../scan_shift $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(3) tests/scan/scan_shift_tb.sv \
  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# Flops start at random values, so a chain that does not shift cannot pass on
# reset values. $(1) is the work folder, $(2) the log and $(3) more plusargs.
define scan_shift_run
@$(1)/scan_shift $$(cat $(1)/chains.args) $(3) +verilator+seed+1 +verilator+rand+reset+2 > $(1)/$(2) 2>&1 \
  || { tail -20 $(1)/$(2); exit 1; }
endef

# $(1) is the log, which must hold a pass and no failure
define scan_shift_passed
@grep '^SCAN-SHIFT' $(1)
@grep -q '^SCAN-SHIFT PASS' $(1) && ! grep -q '^SCAN-SHIFT FAIL' $(1)
endef

SLICE_SCAN_DEFINES := -DSCAN_DESIGN=atu_slice -DSCAN_CHAINS=4
TOP_SCAN_DEFINES := -DSCAN_DESIGN=ganymede_atu -DSCAN_CHAINS=16 -DSCAN_RING_CLOCK

$(SCAN_DIR)/slice/scan_shift: $(SCAN_DIR)/slice/atu_slice.v $(SCAN_DIR)/cells.v $(SCAN_MODELS) tests/scan/scan_shift_tb.sv
	$(call scan_shift_build,$(@D),$(SLICE_SCAN_DEFINES),$<)

# At the top each slice is a shift register a chain, of the length and
# inversion counted in the slice netlist, which scan-shift-slice simulates.
# The slice netlists stay out because Verilator takes minutes over the top
# with all eight in.
$(SCAN_DIR)/top/atu_slice_chains.v: $(SCAN_DIR)/slice/atu_slice.v $(SCAN_DIR)/slice/chains.args tests/scan/slice_chain_model.tcl
	@mkdir -p $(@D)
	@tclsh tests/scan/slice_chain_model.tcl $< $(SCAN_DIR)/slice/chains.args $@

$(SCAN_DIR)/top/scan_shift: $(SCAN_DIR)/top/ganymede_atu.v $(SCAN_DIR)/top/atu_slice_chains.v $(SCAN_DIR)/cells.v \
                            $(SCAN_MODELS) tests/scan/scan_shift_tb.sv
	$(call scan_shift_build,$(@D),$(TOP_SCAN_DEFINES),$< $(SCAN_DIR)/top/atu_slice_chains.v)

scan-shift-slice: $(SCAN_DIR)/slice/scan_shift $(SCAN_DIR)/slice/chains.args
	$(call scan_shift_run,$(SCAN_DIR)/slice,run.log)
	@grep -h '^scan chains: .*flops' $(SCAN_DIR)/slice/chains.log | tail -1
	$(call scan_shift_passed,$(SCAN_DIR)/slice/run.log)

# ring_clk skewed against clk (ps, negative when it leads), up to nearly half
# a shift period either way, which the lockup latch of chain 4 must carry
SCAN_RING_SKEWS := -4500 -300 0 300 4500

define scan_shift_top_skew
$(call scan_shift_run,$(SCAN_DIR)/top,run_skew_$(1).log,+ring_skew_ps=$(1))
$(call scan_shift_passed,$(SCAN_DIR)/top/run_skew_$(1).log)

endef

scan-shift-top: scan-shift-slice $(SCAN_DIR)/top/scan_shift $(SCAN_DIR)/top/chains.args
	@grep -h '^scan chains: .*flops' $(SCAN_DIR)/top/chains.log | tail -1
	$(foreach skew,$(SCAN_RING_SKEWS),$(call scan_shift_top_skew,$(skew)))

# The slice netlist with one chain broken, which must fail
SCAN_FAULT_DIR := $(SCAN_DIR)/slice_fault

scan-shift-fault: $(SCAN_DIR)/slice/atu_slice.v $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	@tclsh $(SCAN_BREAK) $< $(SCAN_FAULT_DIR)/atu_slice.v
	@tclsh tests/scan/chains.tcl $(SCAN_FAULT_DIR)/atu_slice.v 4 > $(SCAN_FAULT_DIR)/chains.args 2> $(SCAN_FAULT_DIR)/chains.log \
	  || { cat $(SCAN_FAULT_DIR)/chains.log; echo "scan-shift-fault: the chains of the broken netlist cannot be counted"; exit 1; }
	$(call scan_shift_build,$(SCAN_FAULT_DIR),$(SLICE_SCAN_DEFINES),$(SCAN_FAULT_DIR)/atu_slice.v)
	$(call scan_shift_run,$(SCAN_FAULT_DIR),run.log)
	@grep -m 3 '^SCAN-SHIFT FAIL' $(SCAN_FAULT_DIR)/run.log || true
	@grep '^SCAN-SHIFT \(PASS\|FAIL:\)' $(SCAN_FAULT_DIR)/run.log || true
	@if grep -q '^SCAN-SHIFT PASS' $(SCAN_FAULT_DIR)/run.log || ! grep -q '^SCAN-SHIFT FAIL' $(SCAN_FAULT_DIR)/run.log; then \
	  echo "scan-shift-fault: the check missed the chain broken by $(SCAN_BREAK)"; exit 1; \
	fi
	@echo "scan-shift-fault: the broken chain is detected"

# The top netlist with its lockup latch taken out, which must still shift
# with aligned clocks and must fail once ring_clk lags clk
SCAN_SKEW_FAULT_DIR := $(SCAN_DIR)/top_skew_fault
SCAN_DROP_LATCH := tests/cases/scan_drop_lockup_latch.tcl
SCAN_FAULT_SKEW := 300

scan-shift-skew-fault: $(SCAN_DIR)/top/ganymede_atu.v $(SCAN_DIR)/top/atu_slice_chains.v $(SCAN_DIR)/slice/chains.args $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_SKEW_FAULT_DIR) && mkdir -p $(SCAN_SKEW_FAULT_DIR)
	@tclsh $(SCAN_DROP_LATCH) $< $(SCAN_SKEW_FAULT_DIR)/ganymede_atu.v
	@tclsh tests/scan/chains.tcl $(SCAN_SKEW_FAULT_DIR)/ganymede_atu.v 16 atu_slice $(SCAN_DIR)/slice/chains.args \
	  > $(SCAN_SKEW_FAULT_DIR)/chains.args 2> $(SCAN_SKEW_FAULT_DIR)/chains.log \
	  || { cat $(SCAN_SKEW_FAULT_DIR)/chains.log; echo "scan-shift-skew-fault: the chains without the latch cannot be counted"; exit 1; }
	$(call scan_shift_build,$(SCAN_SKEW_FAULT_DIR),$(TOP_SCAN_DEFINES),$(SCAN_SKEW_FAULT_DIR)/ganymede_atu.v $(SCAN_DIR)/top/atu_slice_chains.v)
	$(call scan_shift_run,$(SCAN_SKEW_FAULT_DIR),run_aligned.log,+ring_skew_ps=0)
	@grep '^SCAN-SHIFT \(PASS\|FAIL:\)' $(SCAN_SKEW_FAULT_DIR)/run_aligned.log || true
	@if ! grep -q '^SCAN-SHIFT PASS' $(SCAN_SKEW_FAULT_DIR)/run_aligned.log; then \
	  echo "scan-shift-skew-fault: the netlist without the latch does not shift even with aligned clocks"; exit 1; \
	fi
	$(call scan_shift_run,$(SCAN_SKEW_FAULT_DIR),run.log,+ring_skew_ps=$(SCAN_FAULT_SKEW))
	@grep -m 3 '^SCAN-SHIFT FAIL chain' $(SCAN_SKEW_FAULT_DIR)/run.log || true
	@grep '^SCAN-SHIFT \(PASS\|FAIL:\)' $(SCAN_SKEW_FAULT_DIR)/run.log || true
	@if grep -q '^SCAN-SHIFT PASS' $(SCAN_SKEW_FAULT_DIR)/run.log || ! grep -q '^SCAN-SHIFT FAIL chain' $(SCAN_SKEW_FAULT_DIR)/run.log; then \
	  echo "scan-shift-skew-fault: the check missed the hop without a lockup latch at $(SCAN_FAULT_SKEW) ps of skew"; exit 1; \
	fi
	@echo "scan-shift-skew-fault: the hop without a lockup latch fails at $(SCAN_FAULT_SKEW) ps of skew"

# The slice run with scan_en raised 5 ns before the first rising clk edge, which must fail
SCAN_EN_FAULT_DIR := $(SCAN_DIR)/slice_scan_en_fault
SCAN_EN_LATE := +scan_en_rise_ns=20

scan-shift-scan-en-fault: $(SCAN_DIR)/slice/scan_shift $(SCAN_DIR)/slice/chains.args
	@rm -rf $(SCAN_EN_FAULT_DIR) && mkdir -p $(SCAN_EN_FAULT_DIR)
	@cp $(SCAN_DIR)/slice/scan_shift $(SCAN_DIR)/slice/chains.args $(SCAN_EN_FAULT_DIR)/
	$(call scan_shift_run,$(SCAN_EN_FAULT_DIR),run.log,$(SCAN_EN_LATE))
	@grep -m 3 '^SCAN-SHIFT FAIL scan_en' $(SCAN_EN_FAULT_DIR)/run.log || true
	@grep '^SCAN-SHIFT \(PASS\|FAIL:\)' $(SCAN_EN_FAULT_DIR)/run.log || true
	@if grep -q '^SCAN-SHIFT PASS' $(SCAN_EN_FAULT_DIR)/run.log || ! grep -q '^SCAN-SHIFT FAIL scan_en' $(SCAN_EN_FAULT_DIR)/run.log; then \
	  echo "scan-shift-scan-en-fault: the check missed scan_en raised by $(SCAN_EN_LATE)"; exit 1; \
	fi
	@echo "scan-shift-scan-en-fault: scan_en raised too late is detected"
