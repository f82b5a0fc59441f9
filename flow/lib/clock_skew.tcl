# Clock insertion delay and skew at the port registers of one level, one corner (OpenROAD)

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set out $::env(SKEW_OUT)
file mkdir $out
set failures {}

proc fail { reason } {
  upvar #0 failures failures
  lappend failures $reason
}

proc finish { } {
  upvar #0 failures failures level level corner corner
  foreach reason $failures {
    puts "CLOCK-SKEW FAIL: $level $corner: $reason"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "CLOCK-SKEW DONE: $level $corner"
  exit 0
}

proc stop { reason } {
  fail $reason
  finish
}

# Port groups as the level's constraints give them
set groups(atu_slice) {
  lookup {lookup0_valid lookup0_hdr* lookup1_valid lookup1_hdr* lookup_ready}
  xlat {xlat_valid xlat_hdr* xlat_ready}
  error {error_valid error_hdr* error_ready}
  miss {miss_valid miss_entry* miss_host* miss_line* miss_ready}
  fill {fill_valid fill_entry* fill_err fill_data* fill_ready}
  sweep {sweep_valid sweep_host* sweep_done sweep_busy*}
  test {scan_en test_mode scan_in* scan_out*}
  reset {rst_n}
}
set groups(ganymede_atu) {
  request {req0_* req1_* cpl_*}
  channel {ch0_* ch1_* ch2_* ch3_*}
  walk {walk_req_*}
  line {walk_rsp_*}
  pass_through {pt_in_* pt_out_*}
  ring {ring_in* ring_out*}
  test {scan_en test_mode scan_in* scan_out*}
  reset {rst_n ring_rst_n}
}
if {![info exists groups($level)]} {
  stop "no port groups known for level $level"
}

# Inputs
foreach path $::env(SKEW_LIBERTY) {
  if {![file readable $path]} {
    stop "Liberty not found ($path)"
  }
}
if {[llength $::env(SKEW_LIBERTY)] == 0} {
  stop "no Liberty given for $corner"
}
set odb $::env(SKEW_ODB)
if {![file readable $odb]} {
  stop "database not found ($odb)"
}
foreach path $::env(SKEW_SDC) {
  if {![file readable $path]} {
    stop "constraints not found ($path)"
  }
}

foreach path $::env(SKEW_LIBERTY) {
  read_liberty $path
}
read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
  stop "$odb holds [[ord::get_db_block] getName], not $level"
}
foreach path $::env(SKEW_SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]

# Extracted parasitics where the database has them, placement estimates before
set spef $::env(SKEW_SPEF)
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "SPEF not found ($spef)"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# A database before the clock tree has no insertion delay to speak of
set stage [file rootname [file tail $odb]]
if {![regexp {^(\d+)_} $stage -> stage_number] || $stage_number < 4} {
  fail "$stage is not after the clock tree"
}

# Every port but the clocks belongs to exactly one group
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_group [dict create]
foreach {group patterns} $groups($level) {
  set matched 0
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[dict exists $port_group $name]} {
        fail "port $name is in groups [dict get $port_group $name] and $group"
      }
      dict set port_group $name $group
      incr matched
    }
  }
  if {$matched == 0} {
    fail "group $group matches no port"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {![dict exists $port_group $name]} {
    fail "port $name is in no group"
  }
}

# Clock pin of every edge-triggered register, by clock
set register_clock [dict create]
set clock_pins_of [dict create]
set macro_pins [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] [list $clock_name [get_full_name $pin]]
    dict lappend clock_pins_of $clock_name [get_full_name $pin]
  }
}
if {[dict size $register_clock] == 0} {
  stop "no clocked register found"
}

# Macros (SRAMs in a slice, slices at the top) are clocked on clk
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend macro_pins clk "[$inst getName]/clk"
  }
}

# Registers that capture from a group's inputs or launch to its outputs
set group_pins [dict create]
set reached [dict create]
foreach {group patterns} $groups($level) {
  set inputs {}
  set outputs {}
  dict for {name port_group_name} $port_group {
    if {$port_group_name ne $group} {
      continue
    }
    if {[get_property [get_ports $name] direction] eq "input"} {
      lappend inputs [get_ports $name]
    } else {
      lappend outputs [get_ports $name]
    }
  }
  set cells {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
    }
  }
  foreach cell [lsort -unique $cells] {
    if {[dict exists $register_clock $cell]} {
      lassign [dict get $register_clock $cell] clock_name pin
      dict lappend group_pins [list $group $clock_name] $pin
      dict set reached $group 1
    }
  }
  if {![dict exists $reached $group]} {
    fail "group $group reaches no register"
  }
}

# Insertion delay, the latest rising arrival at each clock pin, in ps
proc row { file clock group pins } {
  upvar #0 level level corner corner
  set arrivals {}
  foreach pin [lsort -unique $pins] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts $file [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $level $corner $clock $group $count \
    $low $mean $high [expr {$high - $low}]]
  puts [format "%-12s %-4s %-9s %-13s %6d %8.1f %8.1f %8.1f %8.1f" $level $corner $clock $group $count \
    $low $mean $high [expr {$high - $low}]]
}

set file [open $out/${level}_$corner.csv w]
puts $file "level,corner,clock,group,registers,min_ps,mean_ps,max_ps,skew_ps"
puts "parasitics: $parasitics"
puts [format "%-12s %-4s %-9s %-13s %6s %8s %8s %8s %8s" level corner clock group regs min mean max skew]
foreach {group patterns} $groups($level) {
  foreach clock_name [dict keys $clock_pins_of] {
    if {[dict exists $group_pins [list $group $clock_name]]} {
      row $file $clock_name $group [dict get $group_pins [list $group $clock_name]]
    }
  }
}
dict for {clock_name pins} $macro_pins {
  row $file $clock_name macros $pins
}
dict for {clock_name pins} $clock_pins_of {
  row $file $clock_name all $pins
}
close $file
finish
