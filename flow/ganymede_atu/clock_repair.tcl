# After the tree: port budgets against the tree's mean arrival, then setup and hold repair

# The constraints written at placement count the port budgets from an ideal
# clock edge, while the registers now see about 640 ps of tree at SS, so
# every input port showed that much hold to repair. Read again, the budgets
# count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# As in the slice, hold repair may use the HB delay cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
