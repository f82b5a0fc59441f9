# Scan flops in place of the top's plain ones, before tap cells and the grid
source $::env(PROJECT_FLOW)/lib/scan.tcl
scan_swap_flops scan_en
