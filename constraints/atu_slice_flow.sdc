# atu_slice, the flow's constraints: the functional ones with scan_en left
# free and timed, so that scan paths get repaired. Sign-off's functional mode
# holds scan_en low, as the system does.
source $::env(PROJECT_FLOW)/../constraints/atu_slice.sdc
source $::env(PROJECT_FLOW)/../constraints/atu_slice_scan_en.sdc
