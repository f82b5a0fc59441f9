# Global route of a placed database, for its overflow and congestion map before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)
# Five rounds of rip-up are enough for the overflow figures and the map.
# More rounds take minutes each on the top's spine and do not clear it.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPORT_STAGE).rpt \
  -allow_congestion -congestion_iterations 5 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
