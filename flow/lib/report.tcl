# Timing, cell mix and utilization of one stage, run through ORFS's "make run"

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Parasitics as the stage has them
if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  set parasitics "extracted"
} elseif {[string index $stage 0] >= 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "parasitics: $parasitics"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells as the specification counts them: no taps, fill or decap
set cells 0
set flops 0
set vt_counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && ![string match ICG* $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts "== $::env(DESIGN_NAME) $stage"
puts [format "cells %d (flops %d), LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $flops \
  [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] \
  [expr {100.0 * [dict get $vt_counts SL] / $cells}]]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The scene figures come in seconds
proc report_corners { label } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
    }
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner {*}$figures]
  }
}

# The flow's SDC leaves scan_en and test_mode free, so its worst paths are
# often scan_en's tree to every SE pin. Sign-off's functional mode holds both
# at 0, and the figures that follow are taken that way too.
report_corners "flow SDC"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners "func"

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1

# Register to register, where the ports' budgets do not decide
set internal [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
report_checks -scenes slow -path_delay max {*}$internal -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max {*}$internal -fields {fanout cap slew} -digits 1
check_setup -unconstrained_endpoints

# Slew against each limit less the 20% that the repairs keep, as sign-off's
# extraction reads long top wires slower: the cells' 320 ps at SS, and the
# slices' data inputs
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set at_limit [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
set_max_transition 256 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set at_margin [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
# The view sets its limit on each slice data input that reaches a register
set limited {}
foreach view $::env(ADDITIONAL_LIBS) {
  set file [open $view]
  set text [read $file]
  close $file
  foreach {- name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $text] {
    dict set limited $name $limit
  }
}
set slice_pins 0
set slice_over 0
set slice_worst 0.0
foreach pin [get_pins -quiet u_slice_*/*] {
  set port [get_property $pin lib_pin_name]
  if {![dict exists $limited $port]} {
    continue
  }
  incr slice_pins
  set slew [get_property $pin slew_max]
  set slice_worst [expr {max($slice_worst, $slew)}]
  if {$slew > 0.8 * [dict get $limited $port]} {
    incr slice_over
  }
}
puts [format "slew, %s: %d pins over the limit, %d over 80%% of 320 ps; slice data inputs: %d of %d over 80%% of their limit, worst %.1f ps" \
  $parasitics $at_limit $at_margin $slice_over $slice_pins $slice_worst]
