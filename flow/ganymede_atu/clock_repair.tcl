# After the tree: scan chains by leaf, port budgets against the tree's mean
# arrival, then setup and hold repair

# Chains again, now that the leaves are known, since a hop between two
# leaves takes a hold buffer
source $::env(PROJECT_FLOW)/ganymede_atu/scan_chains.tcl
source $::env(PROJECT_FLOW)/lib/scan_restitch.tcl
top_scan_stitch 1
utl::info FLW 7054 "Stale buffers removed after the restitch: [remove_dangling_buffers]."

# The constraints written at placement count the port budgets from an ideal
# clock edge, while the registers now see about 640 ps of tree at SS, so
# every input port would show that much hold to repair. Read again, the
# budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers far from the mean clock arrival are re-clocked toward it
# (flow/lib/port_clocks.tcl). Here the east margin's table-line registers
# hang 150 um below the spine's tree.
source $::env(PROJECT_FLOW)/lib/clock_branches.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# The flops at the ends of the top's scan chains count as port registers
# too, since sign-off's port skew takes them in. The walk goes through 6
# cells; the ECO walks through 60 as sign-off does
# (flow/ganymede_atu/eco_clocks.tcl).
source $::env(PROJECT_FLOW)/lib/port_registers.tcl
set port_registers [top_port_registers 6]
source $::env(PROJECT_FLOW)/lib/port_clocks.tcl
global_connect
estimate_parasitics -placement

# As in the slice, hold repair may use the HB delay cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# The crossings from the pt_in drivers to station 1 run over slice 0, which
# has no rows. Hold buffers on them would land in the narrow margin north of
# the slice or in the spine, and about 530 of them there leave global route
# with overflow, so hold repair buffers these inputs on the pin side of the
# driver, in the west margin, instead.
set pt_in_crossings [get_nets u_pt_in_driver_*_net]
set_dont_touch $pt_in_crossings
repair_timing_helper
unset_dont_touch $pt_in_crossings
detailed_placement
check_placement -verbose
