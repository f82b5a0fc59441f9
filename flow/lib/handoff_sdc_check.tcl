# Checks that a level's hand-off scan_en view carries the scan_en timing the
# flow closed the block to. Usage: tclsh handoff_sdc_check.tcl LEVEL SDC

lassign $argv level path
if {$level ni {atu_slice ganymede_atu} || $path eq ""} {
  puts "HANDOFF-SDC FAIL: usage: handoff_sdc_check.tcl atu_slice|ganymede_atu SDC"
  exit 1
}
if {![file readable $path]} {
  puts "HANDOFF-SDC FAIL: no file $path"
  exit 1
}

# write_sdc continues long commands with a backslash
set in [open $path]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set commands {}
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend commands $line
  }
}

set wanted [list \
  {set_multicycle_path -setup -from [get_ports {scan_en}] 8} \
  {set_multicycle_path -hold -from [get_ports {scan_en}] 7}]
if {$level eq "ganymede_atu"} {
  lappend wanted {set_max_delay -from [get_ports {scan_en}] -to [get_clocks {ring_clk}] 10000.0000}
}

set failures 0
foreach command $wanted {
  if {$command ni $commands} {
    puts "HANDOFF-SDC FAIL: $path lacks: $command"
    incr failures
  }
}
foreach command $commands {
  if {[string match "set_case_analysis *scan_en*" $command]} {
    puts "HANDOFF-SDC FAIL: $path holds scan_en constant: $command"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "HANDOFF-SDC PASS: $path carries the scan_en timing ([llength $wanted] commands)"
