# Four chains through the placed flops
source $::env(PROJECT_FLOW)/lib/scan.tcl
scan_stitch 4 {scan_in[%d]} {scan_out[%d]}
