# ganymede_atu: ORFS settings, by stage

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_FLOW := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = ganymede_atu
export DESIGN_NICKNAME = ganymede_atu

# Design: the slice comes in as a black box from its Liberty view, so
# neither its RTL nor the SRAM wrapper is read here
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/atu_pkg.sv \
                       $(filter-out %/atu_sram.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ganymede_atu_flow.sdc
export BLOCK_SDC := $(SDC_FILE)

# The hardened slice, by the views of its own run
# The final slice is the ECO variant of its flow
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/flow/atu_slice/results/asap7/atu_slice/eco
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/atu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_RESULTS)/atu_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/atu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/atu_slice_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_RESULTS)/atu_slice_typ.lib
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/lib/stage_setup.tcl

# Synthesis
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan: four 140.4 um slices, three 10 um channels and 10 um margins
# across; two 129.6 um slices, the 50 um spine and 5 um margins up
export DIE_AREA = 0 0 611.6 319.2
export CORE_AREA = 1.08 1.08 610.52 318.12
export FOOTPRINT_TCL = $(PROJECT_FLOW)/ganymede_atu/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/ganymede_atu/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/ganymede_atu/floorplan.tcl
export POST_TAPCELL_TCL = $(PROJECT_FLOW)/ganymede_atu/stations.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_FLOW)/ganymede_atu/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Repair margins for sign-off's extraction. The routed wires read at least a
# quarter slower than global route's estimate, so slew is repaired there to
# 65% of the limit.
export SLEW_MARGIN = 35
export CAP_MARGIN = 10
# Setup repair keeps the buffers that slew repair placed. Without its
# repeater a long wire into a slice leaves a large slew at the slice's pin
# and a setup miss behind it.
export SKIP_BUFFER_REMOVAL = 1

# Placement: the placer's routability mode inflates the spine's cells
# fourfold and does not converge, so it is off and congestion is judged by
# global route instead
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/ganymede_atu/after_global_place.tcl

# Clock tree: scan_en gets its planned tree first, and timing is repaired
# only once the SDC has been read again against the built tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/ganymede_atu/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export POST_CTS_TCL = $(PROJECT_FLOW)/ganymede_atu/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6

# Global route: M6 and M7 keep their whole capacity over the slices
export FASTROUTE_TCL = $(PROJECT_FLOW)/ganymede_atu/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/ganymede_atu/margins.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/ganymede_atu/final_report.tcl
export SKIP_REPORT_METRICS = 1
