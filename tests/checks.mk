# Own short checks beside sign-off: four-state reset simulation and scan shift simulation

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks

CHECK_RTL = rtl/atu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
CHECK_MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: four-state four-state-fault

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
