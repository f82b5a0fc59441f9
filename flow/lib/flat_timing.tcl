# Flat timing of ganymede_atu with its eight atu_slice copies, one mode at one corner (OpenSTA)

suppress_msg 1212

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run ${mode}_$corner
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc finish { } {
  upvar #0 failures failures run run out out
  set file [open $out/$run.status w]
  if {[llength $failures] == 0} {
    puts $file PASS
  } else {
    puts $file "FAIL: [join $failures {; }]"
  }
  close $file
  foreach reason $failures {
    puts "FLAT-TIMING FAIL: $run: $reason"
  }
  exit [expr {[llength $failures] > 0}]
}

proc fail { reason } {
  upvar #0 failures failures
  lappend failures $reason
}

proc stop { reason } {
  fail $reason
  finish
}

proc require_file { what path } {
  if {$path eq "" || ![file readable $path]} {
    stop "$what not found ($path)"
  }
}

# Inputs
set parasitics [expr {$::env(FLAT_PARASITICS) eq "spef"}]
if {!$parasitics && $::env(FLAT_PARASITICS) ne "none"} {
  stop "FLAT_PARASITICS is '$::env(FLAT_PARASITICS)', not spef or none"
}
set liberty_files $::env(FLAT_LIBERTY)
if {[llength $liberty_files] == 0} {
  stop "no Liberty given for $corner"
}
foreach path $liberty_files {
  require_file "Liberty" $path
}
require_file "slice netlist" $::env(FLAT_SLICE_NETLIST)
require_file "top netlist" $::env(FLAT_TOP_NETLIST)
if {$parasitics} {
  require_file "SPEF" $::env(FLAT_SPEF)
}
foreach path $::env(FLAT_SDC) {
  require_file "constraints" $path
}

# Libraries and netlists
foreach path $liberty_files {
  if {![read_liberty $path]} {
    stop "Liberty $path could not be read"
  }
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design ganymede_atu]} {
  stop "ganymede_atu does not link"
}

# Every slice copy must come in as its own netlist. A slice that resolved to
# a Liberty cell or to nothing would time as a box with no paths inside.
set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "atu_slice"} {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is a black box, not the slice netlist"
    }
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $::env(FLAT_SLICE_COUNT)} {
  stop "[llength $slices] atu_slice instances linked, $::env(FLAT_SLICE_COUNT) expected"
}
set leaf_cells 0
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_cells
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes] > 0} {
  stop "[llength $boxes] instances without a Liberty cell, first [lindex $boxes 0] ([get_property [get_cells [lindex $boxes 0]] ref_name])"
}
puts "linked ganymede_atu: [llength $slices] slices ([join $slices {, }]), $leaf_cells leaf cells"

# Parasitics of both levels, joined at the slice pins by spef_stitch.tcl
if {$parasitics} {
  if {![read_spef $::env(FLAT_SPEF)]} {
    stop "$::env(FLAT_SPEF) does not read"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $out/${run}_annotation.txt w]
  puts -nonewline $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation gave no driver counts"
  }
  puts "annotation: $unannotated unannotated and $partial partially annotated drivers"

  # Tie cells drive a constant, and the tree's dummy loads drive nothing, so
  # their nets do not count. Drivers are the report's lines with one leading
  # space, their loads have two.
  set missing 0
  set ties 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] == 1 && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr ties
    } elseif {[llength $pin] == 1 && ([llength $net] == 0
        || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net]] == 0))} {
      incr unloaded
    } else {
      incr missing
    }
  }
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  puts "annotation: $missing drivers without full parasitics besides $ties tie cells and $unloaded drivers with no load, at most $limit allowed"
  if {$missing > $limit} {
    fail "$missing drivers without full parasitics (besides $ties tie cells and $unloaded with no load), more than $limit"
  }
} else {
  puts "no parasitics: every wire is taken as ideal"
}

# Constraints of the mode, on the propagated clocks as after the tree
#
# The top's port budgets count from the mean clock arrival at the top's own
# registers, since its sign-off sees each slice as a Liberty view. Flat, the
# slices' registers would join that mean and pull it about 45 ps early at SS,
# so we stop the clock at the cells behind each slice's clock pin while the
# constraints pick their reference register, and let it through again after.
set slice_clock_entry {}
foreach slice $slices {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend entry $pin
    }
  }
  if {[llength $entry] == 0} {
    stop "no cell behind the clock pin of $slice"
  }
  lappend slice_clock_entry {*}$entry
}
set_disable_timing $slice_clock_entry
set clock_tree_built 1
foreach path $::env(FLAT_SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "reference: mean %s arrival %.1f ps at the top's own registers" \
    [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
unset_disable_timing $slice_clock_entry

# The SRAM views are typical only. The slice's own constraints double the
# derate on them, and the top's do not name them, so it is repeated here.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams] == 0} {
  stop "no fakeram_256x128 in the Liberty read"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Pins of a path from its startpoint on. A path lists its pins from the
# endpoint back, through the launch clock's tree to the register's clock pin.
proc data_pins { end } {
  set pins [lreverse [[$end path] pins]]
  set index 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return [lrange $pins $index end]
    }
    incr index
  }
  return $pins
}

# Worst path of each check
set checks {setup max hold min}
set summary [open $out/${run}_summary.csv w]
puts $summary "mode,corner,check,slack_ps,startpoint,endpoint"
foreach {check delay} $checks {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no $check path found"
  }
  set end [lindex $ends 0]
  set slack [expr {1e12 * [$end slack]}]
  set start [get_full_name [lindex [data_pins $end] 0]]
  set finish [get_full_name [$end pin]]
  puts $summary [format "%s,%s,%s,%.1f,%s,%s" $mode $corner $check $slack $start $finish]
  puts [format "%s %s %s: worst slack %.1f ps, %s to %s" $mode $corner $check $slack $start $finish]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps" $check $slack]
  }
}
close $summary

# Owner of a leaf pin: the slice instance it sits in, or the top
proc owner { pin_name } {
  upvar #0 slices slices
  set first [lindex [split $pin_name /] 0]
  if {$first in $slices && [string first / $pin_name] > 0} {
    return $first
  }
  return ""
}

# Slice pin on the net between two leaf pins of different owners. The
# slice's port nets keep their port's name, so the inner net names the pin.
proc boundary_pins { from_pin to_pin } {
  set crossed {}
  foreach pin [list $from_pin $to_pin] {
    set slice [owner [get_full_name $pin]]
    if {$slice eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set port [lindex [split [get_full_name $net] /] end]
    set boundary [get_pins -quiet $slice/$port]
    if {[llength $boundary] == 1} {
      lappend crossed [get_full_name $boundary]
    } else {
      lappend crossed "$slice/([get_full_name $net])"
    }
  }
  return $crossed
}

# Worst paths across a slice boundary: through any slice pin but the clock
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "internal" && ![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set path_count $::env(FLAT_PATHS)
set crossings [open $out/${run}_crossings.csv w]
puts $crossings "mode,corner,check,rank,slack_ps,startpoint,endpoint,crossing"
foreach {check delay} $checks {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no $check path crosses a slice boundary"
  }
  set rank 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    incr rank
    set pins [data_pins $end]
    set crossed {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set previous [lindex $pins [expr {$index - 1}]]
      set pin [lindex $pins $index]
      if {[owner [get_full_name $previous]] ne [owner [get_full_name $pin]]} {
        lappend crossed {*}[boundary_pins $previous $pin]
      }
    }
    if {[llength $crossed] == 0} {
      stop "path to [get_full_name [$end pin]] passes a slice pin but no owner change was found on it"
    }
    puts $crossings [format "%s,%s,%s,%d,%.1f,%s,%s,%s" $mode $corner $check $rank \
      [expr {1e12 * [$end slack]}] [get_full_name [lindex $pins 0]] [get_full_name [$end pin]] [join $crossed " "]]
  }
}
close $crossings

# Clock offset of each copy: the mean arrival at its registers, midway
# between early and late, against the mean at the top's own registers
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    continue
  }
  set owner [owner [get_full_name $pin]]
  dict lappend arrivals [expr {$owner eq "" ? "top" : $owner}] [expr {($early + $late) / 2}]
}
if {![dict exists $arrivals top]} {
  stop "no clock arrival at the top's registers"
}
proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [mean [dict get $arrivals top]]
set offsets [open $out/${run}_clocks.csv w]
puts $offsets "mode,corner,owner,registers,mean_ps,offset_ps"
puts $offsets [format "%s,%s,top,%d,%.1f,0.0" $mode $corner [llength [dict get $arrivals top]] $top_mean]
foreach slice $slices {
  if {![dict exists $arrivals $slice]} {
    fail "no clock arrival at the registers of $slice"
    continue
  }
  set slice_mean [mean [dict get $arrivals $slice]]
  puts $offsets [format "%s,%s,%s,%d,%.1f,%.1f" $mode $corner $slice [llength [dict get $arrivals $slice]] \
    $slice_mean [expr {$slice_mean - $top_mean}]]
}
close $offsets

# Full reports of the worst paths, for reading
sta::redirect_file_begin $out/$run.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 1
report_checks -path_delay min -fields {fanout cap slew input_pin} -digits 1
report_checks -through $boundary -path_delay max -fields {fanout cap slew input_pin} -digits 1
report_checks -through $boundary -path_delay min -fields {fanout cap slew input_pin} -digits 1
sta::redirect_file_end

# Lockup latches: clock slew at CLK, setup and hold at D. Their pulse width
# is left to sign-off, since OpenSTA drops a clock's pulse width checks while
# a path exception from it to the other clock is set.
set latches [get_cells -quiet scan_lockup_*]
if {[llength $latches] == 0} {
  stop "no scan_lockup_* latch in the top"
}
set lockup [open $out/${run}_lockup.csv w]
puts $lockup "mode,corner,latch,clock_slew_ps,setup_slack_ps,hold_slack_ps"
foreach latch $latches {
  set name [get_full_name $latch]
  set data_pin [get_pins $name/D]
  puts $lockup [format "%s,%s,%s,%.1f,%.1f,%.1f" $mode $corner $name [get_property [get_pins $name/CLK] slew_max] \
    [get_property $data_pin slack_max] [get_property $data_pin slack_min]]
}
close $lockup

if {!$parasitics} {
  fail "no parasitics read, so the figures are not sign-off figures"
}
finish
