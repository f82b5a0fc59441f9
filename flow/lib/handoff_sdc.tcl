# One mode's constraints of a routed level, written out with the port budgets resolved (OpenSTA)

foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_DESIGN HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file exists $path]} {
    puts "HANDOFF FAIL: no file $path"
    exit 1
  }
}

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The budgets count from the mean clock arrival of the routed tree
set clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
