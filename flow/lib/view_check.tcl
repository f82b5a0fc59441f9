# A slice timing view against the routed slice: clock-to-output of chosen ports at a few loads (OpenSTA).
# VIEW_DELAY max (default) compares the latest arrival with the larger of the
# view's rise and fall tables, as setup reads them; min compares the earliest
# arrival with the smaller, as hold reads them.

foreach name {VIEW_LIBERTY VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_LIB VIEW_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW-CHECK FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design atu_slice
read_spef $::env(VIEW_SPEF)

# As the views were written: no driver on the clock port, budgets from the routed tree
set port_drivers 0
set clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The view's table of one port, read from its Liberty text
proc view_table { text port kind } {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    return {}
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set pattern [string map [list KIND $kind] {KIND\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $body -> loads values]} {
    return {}
  }
  return [list [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $values] ,]]
}

proc interpolate { table load } {
  lassign $table loads values
  for {set index 1} {$index < [llength $loads]} {incr index} {
    if {$load <= [lindex $loads $index] || $index == [llength $loads] - 1} {
      set x0 [lindex $loads [expr {$index - 1}]]
      set x1 [lindex $loads $index]
      set y0 [lindex $values [expr {$index - 1}]]
      set y1 [lindex $values $index]
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
}

set delay max
if {[info exists ::env(VIEW_DELAY)] && $::env(VIEW_DELAY) ne ""} {
  set delay $::env(VIEW_DELAY)
}
if {$delay ni {max min}} {
  puts "VIEW-CHECK FAIL: VIEW_DELAY is $delay, not max or min"
  exit 1
}

set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file

puts [format "%-20s %8s %12s %12s %10s" port "load fF" "routed ps" "view ps" "view-routed"]
set failed 0
foreach port $::env(VIEW_PORTS) {
  set rise [view_table $text $port cell_rise]
  set fall [view_table $text $port cell_fall]
  if {$rise eq {} || $fall eq {}} {
    puts "VIEW-CHECK FAIL: no clock-to-output table for $port in $::env(VIEW_LIB)"
    set failed 1
    continue
  }
  foreach load {1.44 5.76 23.04 46.08} {
    set_load $load [get_ports $port]
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "VIEW-CHECK FAIL: no path to $port"
      set failed 1
      continue
    }
    # Data arrival at the port less the clock edge, as the view's arc counts it
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    set view [expr "${delay}([interpolate $rise $load], [interpolate $fall $load])"]
    puts [format "%-20s %8.2f %12.1f %12.1f %10.1f" $port $load $arrival $view [expr {$view - $arrival}]]
  }
}
exit $failed
