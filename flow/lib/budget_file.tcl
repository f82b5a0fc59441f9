# Slice port budgets and environment for the slice's constraints and sign-off, from the pin figures of a budgets run
# Usage: tclsh budget_file.tcl FIGURES SDC TOML keep|split

lassign $argv figures_path sdc_path toml_path mode
source [file join [file dirname [info script]] budget_groups.tcl]

proc fail { reason } {
  puts "BUDGET-FILE FAIL: $reason"
  exit 1
}

if {$mode ni {keep split}} {
  fail "the mode is '$mode', not keep or split"
}
if {![file readable $figures_path]} {
  fail "$figures_path not found"
}
set file [open $figures_path]
set lines [lsearch -all -inline -not -glob [split [string trim [read $file]] "\n"] "#*"]
close $file
set header [split [lindex $lines 0] ,]
foreach key {check group pin direction budget_ps low_ps high_ps load_ff slew_ps} {
  if {$key ni $header} {
    fail "no column $key in $figures_path"
  }
}
set figures [dict create]
foreach line [lrange $lines 1 end] {
  set row {}
  foreach name $header value [split $line ,] {
    dict set row $name $value
  }
  foreach key {check group pin budget_ps} {
    if {[dict get $row $key] eq ""} {
      fail "no $key in '$line'"
    }
  }
  if {[budget_group_of [dict get $row pin]] ne [dict get $row group]} {
    fail "[dict get $row pin] is not in group [dict get $row group]"
  }
  dict set figures [dict get $row check] [dict get $row group] [dict get $row pin] $row
}
foreach check {setup hold} {
  if {![dict exists $figures $check]} {
    fail "no $check figures"
  }
}

proc ps_text { ps } {
  set text [string trimright [string trimright [format %.1f $ps] 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

proc ns { ps } {
  set value [format %.4f [expr {$ps / 1000.0}]]
  return [string trimright [string trimright $value 0] .]
}

# Split of a range that both levels keep
# The budget goes to the middle of the range, on a multiple of 5 ps, so that
# a rebuilt slice and a rebuilt top each have half of the spare time. Port
# paths move by tens of ps between rebuilds of either level, so neither is
# given less than half.
proc split_budget { check low high } {
  set middle [expr {($low + $high) / 2.0}]
  set rounded [expr {5.0 * round($middle / 5.0)}]
  if {$rounded < $low || $rounded > $high} {
    set rounded [expr {round($middle * 10.0) / 10.0}]
  }
  return $rounded
}

# Pins of one group and check into parts that each keep one budget
# Pins are taken in the order of their high ends. Each part takes every pin
# that leaves at least part_width of its own range below the first high end,
# or its whole range where that is narrower, so that a group whose worst pins
# differ is not held to the few ps that its tightest pins share. A pin whose
# own range is empty fails.
set part_width 20.0
proc split_group { group check rows } {
  set bounded {}
  set free {}
  dict for {pin row} $rows {
    set low [dict get $row low_ps]
    set high [dict get $row high_ps]
    if {$low ne "" && $high ne "" && $low > $high} {
      fail "$pin at $check: its range runs from [ps_text $low] to [ps_text $high] ps, so no budget holds at both levels"
    }
    if {$low eq "" || $high eq ""} {
      lappend free $pin
    } else {
      lappend bounded [list $pin $low $high]
    }
  }
  set parts {}
  set left [lsort -real -index 2 $bounded]
  while {[llength $left] > 0} {
    set cut [lindex $left 0 2]
    set part {}
    set rest {}
    set low -1e9
    foreach entry $left {
      lassign $entry pin pin_low pin_high
      if {$pin_low + min($::part_width, $pin_high - $pin_low) <= $cut} {
        lappend part $pin
        set low [expr {max($low, $pin_low)}]
      } else {
        lappend rest $entry
      }
    }
    lappend parts [list $part $low $cut]
    set left $rest
  }
  # Pins that one side leaves untimed go with the largest part
  if {[llength $parts] == 0} {
    return [list [list $free "" ""]]
  }
  set largest 0
  foreach part $parts index [lsearch -all $parts *] {
    if {[llength [lindex $part 0]] > [llength [lindex $parts $largest 0]]} {
      set largest $index
    }
  }
  lset parts $largest 0 [concat [lindex $parts $largest 0] $free]
  return $parts
}

# Groups that keep one budget
# The scan chains are cut anew on every build of either level, so the flop
# at a scan pin, and with it the pin's figures, change from one build to the
# next. Each scan group keeps one budget: the middle of the range that all
# its pins share, but at least 10 ps inside the top's end on every pin, and
# the slice closes its own side against it. The top's end is the low one at
# setup and the high one at hold.
set whole_groups {scan_in scan_out}
set whole_spare 10.0
proc whole_budget { group check rows } {
  set pins [dict keys $rows]
  set lows [lmap row [dict values $rows] {expr {[dict get $row low_ps] eq "" ? [continue] : [dict get $row low_ps]}}]
  set highs [lmap row [dict values $rows] {expr {[dict get $row high_ps] eq "" ? [continue] : [dict get $row high_ps]}}]
  if {[llength $lows] == 0 || [llength $highs] == 0} {
    return [list $pins "" "" ""]
  }
  set low [tcl::mathfunc::max {*}$lows]
  set high [tcl::mathfunc::min {*}$highs]
  if {$check eq "setup"} {
    set budget [expr {5.0 * ceil(($low + $::whole_spare) / 5.0)}]
    if {$high >= $low} {
      set budget [expr {max($budget, [split_budget $check $low $high])}]
    }
  } else {
    set budget [expr {5.0 * floor(($high - $::whole_spare) / 5.0)}]
    if {$high >= $low} {
      set budget [expr {min($budget, [split_budget $check $low $high])}]
    }
  }
  return [list $pins $budget $low $high]
}

# Environment
# Each output carries the top's heaviest load over the eight copies with 20%
# added, on a whole fF, at setup, and at least the plan's 4 fF at hold. Sign-off
# wants a driving cell on every input, and OpenSTA then ignores
# set_input_transition, so each timed input is driven by an INVx1. At setup its
# own input transition gives the slice's lightest pins the top's slowest edge
# with 10% added, as far as 320 ps at its input can; at hold its input edge
# is sharp.
set load_margin 1.2
set slew_margin 1.1
set weak_driver INVx1_ASAP7_75t_R
proc driver_transition { slew } {
  # INVx1 into a 1 fF pin at SS: 16 ps of output transition at a sharp
  # input edge, 47 ps at 150 ps and 70 ps at 320 ps
  set points {0 16 150 47 320 70}
  foreach {input_1 output_1 input_2 output_2} [list {*}[lrange $points 0 3] {*}[lrange $points 2 5]] {
    if {$slew <= $output_2} {
      set transition [expr {$input_1 + ($slew - $output_1) * ($input_2 - $input_1) / double($output_2 - $output_1)}]
      return [expr {10.0 * ceil(max(0.0, $transition) / 10.0)}]
    }
  }
  return 320.0
}

set sdc {}
set shift_sdc {}
set toml {}
set shift_sdc_path [string map {_budgets.sdc _shift_budgets.sdc} $sdc_path]
if {$shift_sdc_path eq $sdc_path} {
  fail "$sdc_path does not end in _budgets.sdc"
}
set shift_setup 4500.0
foreach list_name {sdc shift_sdc toml} {
  lappend $list_name "# Generated by flow/lib/budget_file.tcl from [file tail $figures_path] ($mode), do not edit. Rebuilt by make budget-file."
}
lappend toml "# Port budgets and drivers of the slice, derived in the slice port budgets document"
lappend shift_sdc "# Hold budgets in scan shift, the same as in functional mode, since the top"
lappend shift_sdc "# launches and captures these pins from the same registers on the same tree."
lappend shift_sdc "# Sourced by atu_slice_shift.sdc after its 4.5 ns setup delays."

lappend sdc ""
lappend sdc "# Drivers and loads"
lappend sdc "# The flow sets port_drivers to 0 while it writes the slice's timing views,"
lappend sdc "# because write_timing_model would add the clock port's driver to every arc."
lappend sdc "if {!\[info exists port_drivers\] || \$port_drivers} {"
lappend sdc "  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
set loads {}
set drivers {}
foreach {group direction patterns} $budget_groups {
  set setup_rows [expr {[dict exists $figures setup $group] ? [dict get $figures setup $group] : {}}]
  set hold_rows [expr {[dict exists $figures hold $group] ? [dict get $figures hold $group] : {}}]
  set ports "\[get_ports {$patterns}\]"
  if {$direction eq "input"} {
    set slew ""
    dict for {pin row} $setup_rows {
      if {[dict get $row slew_ps] ne ""} {
        set slew [expr {$slew eq "" ? [dict get $row slew_ps] : max($slew, [dict get $row slew_ps])}]
      }
    }
    if {$slew eq ""} {
      continue
    }
    set transition [driver_transition [expr {$slew_margin * $slew}]]
    lappend sdc "  # $group: the top's slowest edge [ps_text $slew] ps"
    lappend sdc "  set_driving_cell -max -lib_cell $weak_driver -pin Y -input_transition_rise [ps_text $transition] -input_transition_fall [ps_text $transition] $ports"
    lappend sdc "  set_driving_cell -min -lib_cell $weak_driver -pin Y $ports"
    lappend drivers "" {[[timing.port]]}
    lappend drivers "name = \[[join [lmap pattern $patterns {format {"%s"} $pattern}] {, }]\]"
    lappend drivers {modes = ["func"]}
    lappend drivers "driver = \"$weak_driver\""
  } else {
    set heavy ""
    set light ""
    dict for {pin row} $setup_rows {
      if {[dict get $row load_ff] ne ""} {
        set heavy [expr {$heavy eq "" ? [dict get $row load_ff] : max($heavy, [dict get $row load_ff])}]
      }
    }
    dict for {pin row} $hold_rows {
      if {[dict get $row load_ff] ne ""} {
        set light [expr {$light eq "" ? [dict get $row load_ff] : min($light, [dict get $row load_ff])}]
      }
    }
    if {$heavy eq "" || $light eq ""} {
      continue
    }
    set max_load [expr {max(4.0, ceil($load_margin * $heavy))}]
    set min_load 4.0
    lappend loads "# $group: the top's load [ps_text $light] to [ps_text $heavy] fF"
    lappend loads "set_load -max [ps_text $max_load] $ports"
    lappend loads "set_load -min [ps_text $min_load] $ports"
  }
}
lappend sdc "}"
lappend sdc "set_load 4 \[all_outputs\]"
lappend sdc {*}$loads

lappend sdc ""
lappend sdc "# Port budgets count from the mean clock arrival at the slice's registers"
lappend sdc "source /opt/signoff/sdc.tcl"
lappend sdc "set core \[at_mean_arrival clk\]"

# Budgets
set moved 0
set parts_count 0
set entries {}
foreach {group direction patterns} $budget_groups {
  set budget_of [dict create]
  set notes {}
  foreach {check side} {setup max hold min} {
    if {![dict exists $figures $check $group]} {
      fail "no $check figures for $group"
    }
    set rows [dict get $figures $check $group]
    set planned [lsort -unique -real [lmap {pin row} $rows {dict get $row budget_ps}]]
    if {$mode eq "keep"} {
      set parts [lmap budget $planned {
        list [lmap {pin row} $rows {expr {[dict get $row budget_ps] == $budget ? $pin : [continue]}}] $budget kept
      }]
    } elseif {$group in $whole_groups} {
      lassign [whole_budget $group $check $rows] pins value low high
      set planned_here [lindex $planned end]
      if {$value eq ""} {
        set parts [list [list $pins $planned_here "untimed"]]
      } else {
        if {$value != $planned_here} {
          incr moved
        }
        set top_end [expr {$check eq "setup" ? $low : $high}]
        set slice_end [expr {$check eq "setup" ? $high : $low}]
        set parts [list [list $pins $value "was [ps_text $planned_here], one budget for the chains, the top's end at [ps_text $top_end] ps, the slice's at [ps_text $slice_end] ps"]]
      }
    } else {
      set parts {}
      foreach part [split_group $group $check $rows] {
        lassign $part pins low high
        set pin_budgets [lsort -unique -real [lmap pin $pins {dict get $rows $pin budget_ps}]]
        set planned_here [lindex $pin_budgets end]
        if {$low eq ""} {
          lappend parts [list $pins $planned_here "untimed"]
          continue
        }
        set value [split_budget $check $low $high]
        if {$value != $planned_here} {
          incr moved
        }
        lappend parts [list $pins $value "was [ps_text $planned_here], range [ps_text $low] to [ps_text $high]"]
      }
    }
    # The largest part keeps the group's patterns, and the others follow it
    # by name, so that they override it
    set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} $parts]
    incr parts_count [llength $parts]
    set index 0
    foreach part $parts {
      lassign $part pins value note
      foreach pin $pins {
        dict set budget_of $pin $side $value
      }
      set ports [expr {$index == 0 ? "\[get_ports {$patterns}\]" : "\[get_ports {[lsort -dictionary $pins]}\]"}]
      set label [expr {[llength $parts] == 1 ? "$group $check" : "$group $check, part [expr {$index + 1}] of [llength $parts] ([llength $pins] pins)"}]
      lappend notes [list $side $label $note $ports $value]
      incr index
    }
  }

  lappend sdc ""
  lappend shift_sdc ""
  foreach note $notes {
    lassign $note side label how ports value
    lappend sdc "# $label: [ps_text $value] ps ($how)"
    lappend sdc "set_${direction}_delay {*}\$core -$side [ps_text $value] $ports"
    if {$side eq "min"} {
      lappend shift_sdc "# $label: [ps_text $value] ps"
      lappend shift_sdc "set_${direction}_delay {*}\$core -min [ps_text $value] $ports"
    }
  }

  # Sign-off entries, one for each pair of budgets, the largest by pattern
  set pairs [dict create]
  dict for {pin budget} $budget_of {
    dict lappend pairs [list [dict get $budget min] [dict get $budget max]] $pin
  }
  set pairs [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {pair pins} $pairs {list $pair $pins}]]
  set index 0
  foreach pair $pairs {
    lassign $pair values pins
    set names [expr {$index == 0 ? $patterns : [lsort -dictionary $pins]}]
    lappend entries [list [expr {$index == 0 ? "pattern" : "name"}] $direction $names func {*}$values]
    incr index
  }

  # Shift keeps the hold budgets and allows the ring's 4.5 ns at setup
  set holds [dict create]
  dict for {pin budget} $budget_of {
    dict lappend holds [dict get $budget min] $pin
  }
  set holds [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {hold pins} $holds {list $hold $pins}]]
  set index 0
  foreach entry $holds {
    lassign $entry hold pins
    set names [expr {$index == 0 ? $patterns : [lsort -dictionary $pins]}]
    lappend entries [list [expr {$index == 0 ? "pattern" : "name"}] $direction $names shift $hold $shift_setup]
    incr index
  }
}

# The first entry that matches binds, so entries by name come before those by pattern
foreach kind {name pattern} {
  foreach entry $entries {
    lassign $entry entry_kind direction names entry_mode min max
    if {$entry_kind ne $kind} {
      continue
    }
    lappend toml "" {[[timing.port]]}
    lappend toml "name = \[[join [lmap name $names {format {"%s"} $name}] {, }]\]"
    lappend toml "modes = \[\"$entry_mode\"\]"
    lappend toml "${direction}_ns = \[[ns $min], [ns $max]\]"
  }
}

lappend toml {*}$drivers

foreach {path text} [list $sdc_path $sdc $shift_sdc_path $shift_sdc $toml_path $toml] {
  set file [open $path.tmp w]
  puts $file [join $text "\n"]
  close $file
  file rename -force $path.tmp $path
}
puts "budget-file: [expr {[llength $budget_groups] / 3}] groups in $parts_count budgets ($mode), $moved changed from the budgets measured, written to $sdc_path, $shift_sdc_path and $toml_path"
