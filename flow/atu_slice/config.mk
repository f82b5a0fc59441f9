# atu_slice: ORFS settings, by stage

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_FLOW := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = atu_slice
export DESIGN_NICKNAME = atu_slice

# Design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/atu_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/atu_slice_flow.sdc
export BLOCK_SDC := $(SDC_FILE)

# Cells, corners and the SRAM views
export ASAP7_USE_VT = LVT RVT SLVT
SRAM_LEF = $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/lib/stage_setup.tcl

# Synthesis
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
export DIE_AREA = 0 0 140.4 129.6
export CORE_AREA = 1.08 1.08 139.32 128.52
export FOOTPRINT_TCL = $(PROJECT_FLOW)/atu_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/atu_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/atu_slice/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_FLOW)/atu_slice/pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/atu_slice/after_global_place.tcl

# Clock tree: SRAMs join the flops' tree, and timing is repaired only once
# the SDC has been read again against the built tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/atu_slice/clock.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/atu_slice/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built with the default wire rule throughout. Its own rule for
# root nets overfills the gcell edges where the 20 order-buffer trees
# overlap, and global route stops there (GRT-0229).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Slew and capacitance are repaired with the margins that the ECO keeps
# (percent), so that the ECO does not have to buffer high-fanout nets on
# the routed slice, where its repeaters left the router 555 violations.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Repair margins in ps. Hold inside a block reads a few ps worse in flat
# timing across both levels than in the block alone.
export HOLD_SLACK_MARGIN = 6
