# Analyses across the levels: flat timing of the whole chip, slice port budgets, and clock insertion at port registers

ANALYSIS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANALYSIS_BUILD ?= $(ANALYSIS_ROOT)/build
ANALYSIS_SLICE_RESULTS ?= $(ANALYSIS_BUILD)/flow/atu_slice/results/asap7/atu_slice/eco
ANALYSIS_TOP_RESULTS ?= $(ANALYSIS_BUILD)/flow/ganymede_atu/results/asap7/ganymede_atu/eco

# The platform's Liberty of one corner ($(1) is SS, TT or FF) for each
# threshold voltage, as its config.mk lists them, and the typical-only SRAM
ANALYSIS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
analysis_liberty = $(foreach vt,LVT RVT SLVT, \
  $(ANALYSIS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ANALYSIS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ANALYSIS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ANALYSIS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ANALYSIS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ANALYSIS_LIB_DIR)/fakeram_256x128.lib
ANALYSIS_LIBERTY_ss = $(call analysis_liberty,SS)
ANALYSIS_LIBERTY_ff = $(call analysis_liberty,FF)

# Flat timing
FLAT_DIR ?= $(ANALYSIS_BUILD)/flat_timing
FLAT_SLICE_NETLIST ?= $(ANALYSIS_SLICE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(ANALYSIS_TOP_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(ANALYSIS_SLICE_RESULTS)/6_final.spef
FLAT_TOP_SPEF ?= $(ANALYSIS_TOP_RESULTS)/6_final.spef
FLAT_PARASITICS ?= spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_PATHS ?= 20
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_SDC_func = $(ANALYSIS_ROOT)/constraints/ganymede_atu.sdc $(ANALYSIS_ROOT)/constraints/func_mode.sdc
FLAT_SDC_shift = $(ANALYSIS_ROOT)/constraints/ganymede_atu_shift.sdc

# $(1) mode, $(2) corner, $(3) output folder, $(4) joined SPEF, $(5) slice netlist
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SPEF=$(4) FLAT_SLICE_NETLIST=$(5) \
  FLAT_LIBERTY='$(ANALYSIS_LIBERTY_$(2))' FLAT_SDC='$(FLAT_SDC_$(1))' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_PATHS=$(FLAT_PATHS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_SLICE_COUNT=8 sta -no_init -no_splash -exit $(ANALYSIS_ROOT)/flow/lib/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# One SPEF for both levels, then one session for each mode and corner, four at a time
.PHONY: flat-timing flat-timing-fault
flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	if [ "$(FLAT_PARASITICS)" = spef ]; then \
	  tclsh $(ANALYSIS_ROOT)/flow/lib/spef_stitch.tcl $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_DIR)/flat.spef \
	    || { echo "FLAT-TIMING FAIL: the SPEF of both levels cannot be joined"; exit 1; }; \
	fi
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call flat_run,$(mode),$(corner),$(FLAT_DIR),$(FLAT_DIR)/flat.spef,$(FLAT_SLICE_NETLIST)) ) & )) wait
	grep -h '^FLAT-TIMING FAIL' $(FLAT_DIR)/*.log || true
	tclsh $(ANALYSIS_ROOT)/flow/lib/flat_summary.tcl $(FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# Each bad input must stop the flat timing with its own reason. The
# netlists and SPEF are the ones flat-timing reads.
FLAT_FAULT_DIR ?= $(ANALYSIS_BUILD)/flat_timing_fault
FLAT_FAULT_CASES := $(ANALYSIS_ROOT)/tests/cases

# $(1) case name, $(2) joined SPEF, $(3) slice netlist, $(4) the reason that must be printed
define flat_fault
	mkdir -p $(FLAT_FAULT_DIR)/$(1)
	if $(call flat_run,func,ss,$(FLAT_FAULT_DIR)/$(1),$(2),$(3)); then \
	  echo "flat-timing-fault: $(1) passed"; exit 1; fi
	grep -q '^FLAT-TIMING FAIL: func_ss: $(4)' $(FLAT_FAULT_DIR)/$(1)/func_ss.log \
	  || { grep '^FLAT-TIMING FAIL' $(FLAT_FAULT_DIR)/$(1)/func_ss.log; \
	       echo "flat-timing-fault: $(1) failed, but not for '$(4)'"; exit 1; }
	grep '^FLAT-TIMING FAIL' $(FLAT_FAULT_DIR)/$(1)/func_ss.log
endef

flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	$(call flat_fault,missing_spef,$(FLAT_FAULT_DIR)/absent.spef,$(FLAT_SLICE_NETLIST),SPEF not found)
	$(call flat_fault,black_box,$(FLAT_FAULT_CASES)/flat_timing_bad.spef,$(FLAT_FAULT_CASES)/flat_timing_no_slice.v,u_slice_0 is a black box)
	$(call flat_fault,bad_spef,$(FLAT_FAULT_CASES)/flat_timing_bad.spef,$(FLAT_SLICE_NETLIST),[0-9]* drivers without full parasitics)
	@echo "flat-timing-fault: a missing SPEF, a slice left as a black box and a SPEF of other nets all fail"

# Slice port budgets from the routed top, with each copy as the slice's
# timing view: the slice's own reference and budgets first, then the top at
# SS for setup and at FF for hold, then the table in doc/
BUDGETS_DIR ?= $(ANALYSIS_BUILD)/budgets
BUDGETS_TABLE ?= $(ANALYSIS_ROOT)/doc/budgets_table.rst
BUDGETS_RUN ?= budgets-1
BUDGETS_TOP_NETLIST ?= $(ANALYSIS_TOP_RESULTS)/6_final.v
BUDGETS_TOP_SPEF ?= $(ANALYSIS_TOP_RESULTS)/6_final.spef
BUDGETS_SLICE_NETLIST ?= $(ANALYSIS_SLICE_RESULTS)/6_final.v
BUDGETS_SLICE_SPEF ?= $(ANALYSIS_SLICE_RESULTS)/6_final.spef
BUDGETS_SLICE_VIEW_ss ?= $(ANALYSIS_SLICE_RESULTS)/atu_slice_slow.lib
BUDGETS_SLICE_VIEW_ff ?= $(ANALYSIS_SLICE_RESULTS)/atu_slice_fast.lib
BUDGETS_TOP_SDC ?= $(ANALYSIS_ROOT)/constraints/ganymede_atu.sdc $(ANALYSIS_ROOT)/constraints/func_mode.sdc
BUDGETS_SLICE_SDC ?= $(ANALYSIS_ROOT)/constraints/atu_slice.sdc $(ANALYSIS_ROOT)/constraints/func_mode.sdc
BUDGETS_CHECK_ss = setup
BUDGETS_CHECK_ff = hold
budgets_relative = $(patsubst $(ANALYSIS_ROOT)/%,%,$(1))
BUDGETS_SOURCES = the top's 6_final.v and 6_final.spef in $(call budgets_relative,$(ANALYSIS_TOP_RESULTS)) \
  and the slice's 6_final.v, 6_final.spef and timing views in $(call budgets_relative,$(ANALYSIS_SLICE_RESULTS))

# $(1) step, $(2) corner, $(3) output folder, $(4) top SPEF, $(5) top constraints
budgets_run = BUDGETS_STEP=$(1) BUDGETS_CORNER=$(2) BUDGETS_OUT=$(3) BUDGETS_CHECK=$(BUDGETS_CHECK_$(2)) \
  BUDGETS_LIBERTY='$(ANALYSIS_LIBERTY_$(2)) $(if $(filter top,$(1)),$(BUDGETS_SLICE_VIEW_$(2)))' \
  BUDGETS_SDC='$(if $(filter top,$(1)),$(5),$(BUDGETS_SLICE_SDC))' \
  BUDGETS_SLICE_NETLIST=$(BUDGETS_SLICE_NETLIST) BUDGETS_SLICE_SPEF=$(BUDGETS_SLICE_SPEF) \
  BUDGETS_TOP_NETLIST=$(BUDGETS_TOP_NETLIST) BUDGETS_TOP_SPEF=$(4) BUDGETS_SLICE_COUNT=8 \
  sta -no_init -no_splash -exit $(ANALYSIS_ROOT)/flow/lib/budgets.tcl > $(3)/$(1)_$(2).log 2>&1

# $(1) output folder, $(2) corners, $(3) top SPEF, $(4) top constraints. One
# session for each corner at a time; a step that stops without its last line
# fails as well.
budgets_corners = status=0; pids=; \
  $(foreach corner,$(2),( $(call budgets_run,slice,$(corner),$(1),$(3),$(4)) \
    && $(call budgets_run,slack,$(corner),$(1),$(3),$(4)) \
    && $(call budgets_run,top,$(corner),$(1),$(3),$(4)) ) & pids="$$pids $$!"; ) \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for log in $(foreach corner,$(2),slice_$(corner) slack_$(corner) top_$(corner)); do \
    grep -q '^BUDGETS DONE' $(1)/$$log.log 2>/dev/null && continue; status=1; \
    grep -h '^BUDGETS FAIL' $(1)/$$log.log 2>/dev/null \
      || echo "BUDGETS FAIL: $$log did not run to its end (see $(1)/$$log.log)"; \
  done; test $$status -eq 0

.PHONY: budgets budgets-fault
budgets:
	rm -rf $(BUDGETS_DIR) && mkdir -p $(BUDGETS_DIR)
	$(call budgets_corners,$(BUDGETS_DIR),ss ff,$(BUDGETS_TOP_SPEF),$(BUDGETS_TOP_SDC))
	BUDGETS_STEP=table BUDGETS_OUT=$(BUDGETS_DIR) BUDGETS_TABLE=$(BUDGETS_TABLE) BUDGETS_RUN=$(BUDGETS_RUN) \
	  BUDGETS_SOURCES="$(BUDGETS_SOURCES)" tclsh $(ANALYSIS_ROOT)/flow/lib/budgets.tcl

# Budget views of the slice for the top's flow: each view's arcs set to what
# the slice's budgets promise, from the slice's mean clock arrival at that
# corner, so that the top is closed against its own side of every pin.
# Sign-off and flat timing keep the slice's own views.
BUDGET_VIEW_DIR ?= $(ANALYSIS_SLICE_RESULTS)
BUDGET_VIEW_ss = slow
BUDGET_VIEW_ff = fast
BUDGET_VIEW_DELAY_ss = max
BUDGET_VIEW_DELAY_ff = min

.PHONY: slice-budget-views
slice-budget-views:
	mkdir -p $(BUDGET_VIEW_DIR)/budget_view
	$(foreach corner,ss ff,$(call budgets_run,slice,$(corner),$(BUDGET_VIEW_DIR)/budget_view,,) || exit 1; \
	  tclsh $(ANALYSIS_ROOT)/flow/lib/budget_view.tcl $(ANALYSIS_SLICE_RESULTS)/atu_slice_$(BUDGET_VIEW_$(corner)).lib \
	    $(BUDGET_VIEW_DIR)/budget_view/slice_$(corner).txt $(BUDGET_VIEW_DIR)/atu_slice_budget_$(BUDGET_VIEW_$(corner)).lib \
	    $(BUDGET_VIEW_DELAY_$(corner)) || exit 1;)

# The slice's budget file and its sign-off entries, from the pin figures of a
# budgets run: BUDGET_MODE=keep writes the measured environment with the
# budgets that the run was timed against, split moves the budgets into the
# ranges that both levels keep
BUDGET_FIGURES ?= $(ANALYSIS_ROOT)/runs/budgets-6-pins.csv
BUDGET_MODE ?= split

.PHONY: budget-file
budget-file:
	tclsh $(ANALYSIS_ROOT)/flow/lib/budget_file.tcl $(BUDGET_FIGURES) \
	  $(ANALYSIS_ROOT)/constraints/atu_slice_budgets.sdc $(ANALYSIS_ROOT)/signoff/atu_slice.budgets.toml $(BUDGET_MODE)

# The slice's slack in a budgets run against its sign-off run: every slice
# port on sign-off's setup (SS) and hold (FF) path lists within 5 ps
BUDGETS_SIGNOFF_TIMING ?= $(ANALYSIS_BUILD)/signoff_run/atu_slice/timing
BUDGETS_AGREEMENT_PS ?= 5

.PHONY: budget-agreement budget-agreement-fault
budget-agreement:
	tclsh $(ANALYSIS_ROOT)/flow/lib/budget_agreement.tcl $(BUDGETS_DIR) $(BUDGETS_SIGNOFF_TIMING) $(BUDGETS_AGREEMENT_PS)

# A report whose slacks are all 20 ps off must fail
budget-agreement-fault:
	rm -rf $(BUDGETS_DIR)/agreement_fault && mkdir -p $(BUDGETS_DIR)/agreement_fault/func/SS $(BUDGETS_DIR)/agreement_fault/func/FF
	awk '/slack \((MET|VIOLATED)\)/ { sub(/-?[0-9]+\.[0-9]+/, sprintf("%.4f", $$1 + 0.02)) } { print }' \
	  $(BUDGETS_SIGNOFF_TIMING)/func/SS/setup.rpt > $(BUDGETS_DIR)/agreement_fault/func/SS/setup.rpt
	cp $(BUDGETS_SIGNOFF_TIMING)/func/FF/hold.rpt $(BUDGETS_DIR)/agreement_fault/func/FF/hold.rpt
	! tclsh $(ANALYSIS_ROOT)/flow/lib/budget_agreement.tcl $(BUDGETS_DIR) $(BUDGETS_DIR)/agreement_fault $(BUDGETS_AGREEMENT_PS)

# A pin whose own range is empty must stop the budget file
BUDGET_FILE_FAULT_DIR ?= $(ANALYSIS_BUILD)/budget_file_fault

.PHONY: budget-file-fault
budget-file-fault:
	rm -rf $(BUDGET_FILE_FAULT_DIR) && mkdir -p $(BUDGET_FILE_FAULT_DIR)
	awk -F, -v OFS=, '$$1 == "setup" && $$3 == "lookup_ready" { $$6 = $$7 + 1 } { print }' $(BUDGET_FIGURES) \
	  > $(BUDGET_FILE_FAULT_DIR)/pins.csv
	if tclsh $(ANALYSIS_ROOT)/flow/lib/budget_file.tcl $(BUDGET_FILE_FAULT_DIR)/pins.csv $(BUDGET_FILE_FAULT_DIR)/atu_slice_budgets.sdc \
	    $(BUDGET_FILE_FAULT_DIR)/budgets.toml split > $(BUDGET_FILE_FAULT_DIR)/log.txt; then \
	  echo "budget-file-fault: an empty range passed"; exit 1; fi
	grep '^BUDGET-FILE FAIL: lookup_ready at setup: ' $(BUDGET_FILE_FAULT_DIR)/log.txt \
	  || { cat $(BUDGET_FILE_FAULT_DIR)/log.txt; echo "budget-file-fault: failed, but not on lookup_ready"; exit 1; }

# A missing SPEF and a slice pin that a false path leaves untimed must each
# stop the budgets with their own reason, at SS only
BUDGETS_FAULT_DIR ?= $(ANALYSIS_BUILD)/budgets_fault

# $(1) case name, $(2) top SPEF, $(3) top constraints, $(4) the reason that must be printed
define budgets_fault
	mkdir -p $(BUDGETS_FAULT_DIR)/$(1)
	if ( $(call budgets_corners,$(BUDGETS_FAULT_DIR)/$(1),ss,$(2),$(3)) ) > $(BUDGETS_FAULT_DIR)/$(1)/make.log 2>&1; then \
	  echo "budgets-fault: $(1) passed"; exit 1; fi
	grep -q '^BUDGETS FAIL: top ss: $(4)' $(BUDGETS_FAULT_DIR)/$(1)/top_ss.log \
	  || { cat $(BUDGETS_FAULT_DIR)/$(1)/make.log; echo "budgets-fault: $(1) failed, but not for '$(4)'"; exit 1; }
	grep -h '^BUDGETS FAIL' $(BUDGETS_FAULT_DIR)/$(1)/top_ss.log
endef

budgets-fault:
	rm -rf $(BUDGETS_FAULT_DIR)
	$(call budgets_fault,missing_spef,$(BUDGETS_FAULT_DIR)/absent.spef,$(BUDGETS_TOP_SDC),top SPEF not found)
	$(call budgets_fault,false_path,$(BUDGETS_TOP_SPEF),$(BUDGETS_TOP_SDC) $(ANALYSIS_ROOT)/tests/cases/budgets_false_path.sdc,u_slice_3/miss_valid has no required time)
	@echo "budgets-fault: a missing SPEF and a slice pin without a required time both fail"

# Clock insertion delay and skew at the port registers of one level
LEVEL ?= atu_slice
SKEW_STAGE ?= 6_final
SKEW_RESULTS = $(if $(filter atu_slice,$(LEVEL)),$(ANALYSIS_SLICE_RESULTS),$(ANALYSIS_TOP_RESULTS))
SKEW_ODB ?= $(SKEW_RESULTS)/$(SKEW_STAGE).odb
SKEW_SPEF ?= $(if $(filter 6_final,$(SKEW_STAGE)),$(SKEW_RESULTS)/6_final.spef)
SKEW_DIR ?= $(ANALYSIS_BUILD)/clock_skew
SKEW_SDC = $(ANALYSIS_ROOT)/constraints/$(LEVEL).sdc $(ANALYSIS_ROOT)/constraints/func_mode.sdc
# The top sees each slice through the slice's own timing view of that corner
SKEW_VIEW_ss = slow
SKEW_VIEW_ff = fast
skew_liberty = $(ANALYSIS_LIBERTY_$(1)) \
  $(if $(filter ganymede_atu,$(LEVEL)),$(ANALYSIS_SLICE_RESULTS)/atu_slice_$(SKEW_VIEW_$(1)).lib)

.PHONY: clock-skew
clock-skew:
	mkdir -p $(SKEW_DIR)
	status=0; \
	for corner in ss ff; do \
	  SKEW_LEVEL=$(LEVEL) SKEW_CORNER=$$corner SKEW_OUT=$(SKEW_DIR) SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) \
	    SKEW_SDC='$(SKEW_SDC)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    SKEW_LIBERTY="$$(if [ $$corner = ss ]; then echo '$(call skew_liberty,ss)'; else echo '$(call skew_liberty,ff)'; fi)" \
	    openroad -no_init -no_splash -exit $(ANALYSIS_ROOT)/flow/lib/clock_skew.tcl \
	    > $(SKEW_DIR)/$(LEVEL)_$$corner.log 2>&1 || status=1; \
	  grep -h -e '^parasitics' -e '^level ' -e '^$(LEVEL) ' $(SKEW_DIR)/$(LEVEL)_$$corner.log; \
	  grep -h '^CLOCK-SKEW' $(SKEW_DIR)/$(LEVEL)_$$corner.log || { echo "CLOCK-SKEW FAIL: $(LEVEL) $$corner stopped early"; status=1; }; \
	done; \
	test $$status -eq 0
	{ head -1 $(SKEW_DIR)/$(LEVEL)_ss.csv; tail -q -n +2 $(SKEW_DIR)/$(LEVEL)_ss.csv $(SKEW_DIR)/$(LEVEL)_ff.csv; } \
	  > $(SKEW_DIR)/$(LEVEL).csv

# The slice's timing view against the routed slice: clock-to-output of a few
# ports at four loads; VIEW_CORNER ss compares the latest arrival (setup),
# ff the earliest (hold)
VIEW_CHECK_PORTS ?= lookup_ready miss_valid xlat_valid xlat_hdr[0]
VIEW_CORNER ?= ss
VIEW_CHECK_LIB_ss = slow
VIEW_CHECK_LIB_ff = fast
VIEW_CHECK_DELAY_ss = max
VIEW_CHECK_DELAY_ff = min
.PHONY: view-check
view-check:
	VIEW_LIBERTY='$(ANALYSIS_LIBERTY_$(VIEW_CORNER))' VIEW_NETLIST=$(ANALYSIS_SLICE_RESULTS)/6_final.v \
	  VIEW_SPEF=$(ANALYSIS_SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC='$(ANALYSIS_ROOT)/constraints/atu_slice.sdc $(ANALYSIS_ROOT)/constraints/func_mode.sdc' \
	  VIEW_LIB=$(ANALYSIS_SLICE_RESULTS)/atu_slice_$(VIEW_CHECK_LIB_$(VIEW_CORNER)).lib \
	  VIEW_DELAY=$(VIEW_CHECK_DELAY_$(VIEW_CORNER)) VIEW_PORTS='$(VIEW_CHECK_PORTS)' \
	  sta -no_init -no_splash -exit $(ANALYSIS_ROOT)/flow/lib/view_check.tcl

# A port the view does not have must fail
.PHONY: view-check-fault
view-check-fault:
	! $(MAKE) -s view-check VIEW_CHECK_PORTS=no_such_port
