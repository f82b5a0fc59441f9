# ganymede_atu, the flow's constraints: the functional ones with scan_en left
# free and timed, so that scan paths get repaired. Sign-off's functional mode
# holds scan_en low, as the system does.
source $::env(PROJECT_FLOW)/../constraints/ganymede_atu.sdc
source $::env(PROJECT_FLOW)/../constraints/ganymede_atu_scan_en.sdc

# The slices' fast timing view gives a clock-to-output 16 to 24 ps above the
# routed slice's earliest arrival, so with the 5% early derate above alone
# the flow's hold repair would read the slices' outputs up to 12 ps late. A
# 10% early derate on the slices' arcs covers that, while sign-off's own
# constraints keep 5%.
set_timing_derate -early -cell_delay 0.90 [get_cells u_slice_*]
