# Bus plan of the top: doc/bus_plan_table.rst from the top's database

BUS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUS_TOP_RESULTS ?= $(BUS_ROOT)/build/flow/ganymede_atu/results/asap7/ganymede_atu/eco
BUS_SLICE_RESULTS ?= $(BUS_ROOT)/build/flow/atu_slice/results/asap7/atu_slice/eco
BUS_DIR ?= $(BUS_ROOT)/build/bus_plan

# BUS_STAGE picks the database (3_place, 5_1_grt, 6_final). The SPEF beside it is read
# where one exists, else parasitics are estimated from placement.
BUS_STAGE ?= 6_final
BUS_ODB ?= $(BUS_TOP_RESULTS)/$(BUS_STAGE).odb
BUS_SPEF ?= $(basename $(BUS_ODB)).spef
BUS_TABLE ?= $(BUS_ROOT)/doc/bus_plan_table.rst
BUS_RUN ?=

# The platform's Liberty of one corner for each threshold voltage, and the
# slice's own view of that corner
BUS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
bus_liberty = $(foreach vt,LVT RVT SLVT, \
  $(BUS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BUS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(BUS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BUS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(BUS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
BUS_LIBERTY_SS ?= $(call bus_liberty,SS) $(BUS_SLICE_RESULTS)/atu_slice_slow.lib
BUS_LIBERTY_FF ?= $(call bus_liberty,FF) $(BUS_SLICE_RESULTS)/atu_slice_fast.lib
BUS_SDC ?= $(BUS_ROOT)/constraints/ganymede_atu.sdc $(BUS_ROOT)/constraints/func_mode.sdc

# $(1) log, $(2) further settings
bus_plan = BUS_ODB=$(BUS_ODB) BUS_SPEF=$(BUS_SPEF) BUS_TABLE=$(BUS_TABLE) BUS_RUN=$(BUS_RUN) \
  BUS_LIBERTY_SS='$(BUS_LIBERTY_SS)' BUS_LIBERTY_FF='$(BUS_LIBERTY_FF)' BUS_SDC='$(BUS_SDC)' \
  BUS_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(2) \
  openroad -no_init -no_splash -exit $(BUS_ROOT)/flow/lib/bus_plan.tcl > $(1) 2>&1

.PHONY: bus-plan bus-plan-fault
bus-plan:
	mkdir -p $(BUS_DIR)
	$(call bus_plan,$(BUS_DIR)/bus_plan.log) \
	  || { grep '^BUS-PLAN FAIL' $(BUS_DIR)/bus_plan.log \
	       || echo "BUS-PLAN FAIL: openroad stopped, see $(BUS_DIR)/bus_plan.log"; exit 1; }
	grep '^BUS-PLAN DONE' $(BUS_DIR)/bus_plan.log

# Each bad input must stop the bus plan with its own reason and leave no
# table behind
BUS_FAULT_DIR ?= $(BUS_ROOT)/build/bus_plan_fault

# $(1) case name, $(2) settings, $(3) the reason that must be printed
define bus_fault
	mkdir -p $(BUS_FAULT_DIR)/$(1)
	if $(call bus_plan,$(BUS_FAULT_DIR)/$(1)/bus_plan.log,BUS_TABLE=$(BUS_FAULT_DIR)/$(1)/table.rst $(2)); then \
	  echo "bus-plan-fault: $(1) passed"; exit 1; fi
	grep -q '^BUS-PLAN FAIL: $(3)' $(BUS_FAULT_DIR)/$(1)/bus_plan.log \
	  || { tail -5 $(BUS_FAULT_DIR)/$(1)/bus_plan.log; echo "bus-plan-fault: $(1) failed, but not for '$(3)'"; exit 1; }
	! test -e $(BUS_FAULT_DIR)/$(1)/table.rst || { echo "bus-plan-fault: $(1) left a table"; exit 1; }
	grep '^BUS-PLAN FAIL' $(BUS_FAULT_DIR)/$(1)/bus_plan.log
endef

bus-plan-fault:
	rm -rf $(BUS_FAULT_DIR)
	$(call bus_fault,missing_database,BUS_ODB=$(BUS_FAULT_DIR)/absent.odb,database not found)
	$(call bus_fault,empty_bus,BUS_EDITS=$(BUS_ROOT)/tests/cases/bus_plan_empty_bus.tcl,pass_through: bus has zero bits)
	$(call bus_fault,spine_layer,BUS_EDITS=$(BUS_ROOT)/tests/cases/bus_plan_spine_layer.tcl,spine: no routing layer M10)
	@echo "bus-plan-fault: a missing database, a bus of zero bits and an unknown spine layer all fail"
