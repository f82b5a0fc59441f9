# Slice port budgets against the routed top: the slice step and the top step run in OpenSTA, the table step in tclsh

set step $::env(BUDGETS_STEP)
set corner [expr {[info exists ::env(BUDGETS_CORNER)] ? $::env(BUDGETS_CORNER) : ""}]
set out $::env(BUDGETS_OUT)
file mkdir $out
set failures {}

proc finish { } {
  upvar #0 failures failures step step corner corner
  foreach reason $failures {
    puts "BUDGETS FAIL: [string trim "$step $corner"]: $reason"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "BUDGETS DONE: [string trim "$step $corner"]"
  exit 0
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

proc setting { name } {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc ps { value } {
  return [format %.1f $value]
}

source [file join [file dirname [info script]] budget_groups.tcl]

proc read_libraries { } {
  set files [setting BUDGETS_LIBERTY]
  foreach path $files {
    require_file Liberty $path
  }
  foreach path $files {
    if {![read_liberty $path]} {
      stop "Liberty $path could not be read"
    }
  }
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    stop "the first Liberty does not set ps as the time unit"
  }
}

proc read_constraints { } {
  set files [setting BUDGETS_SDC]
  foreach path $files {
    require_file constraints $path
  }
  # The constraints measure the mean clock arrival as sign-off does, on
  # propagated clocks after the tree
  set ::clock_tree_built 1
  foreach path $files {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
}

proc read_parasitics { path } {
  require_file SPEF $path
  if {![read_spef $path]} {
    stop "$path does not read"
  }
}

# Slice step: the slice's own reference and budgets at one corner
#
# The slice's timing views were written without the drivers that its
# constraints put on the inputs, so that their arcs count from the clock pin.
# The mean clock arrival is measured the same way here, and in the top it
# then adds to the arrival at each copy's clock pin.
if {$step eq "slice"} {
  set netlist [setting BUDGETS_SLICE_NETLIST]
  set spef [setting BUDGETS_SLICE_SPEF]
  require_file "slice netlist" $netlist
  require_file "slice SPEF" $spef
  read_libraries
  read_verilog $netlist
  if {![link_design atu_slice]} {
    stop "atu_slice does not link"
  }
  read_parasitics $spef
  set port_drivers 0
  read_constraints

  set mean [mean_clock_arrival clk]
  if {$mean <= 0} {
    stop "no clock arrival at the slice's registers"
  }

  # Budgets, period and uncertainty as the constraints left them
  set written $out/slice_$corner.sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  set budgets [dict create]
  set period ""
  set uncertainty [dict create]
  foreach line $lines {
    if {[regexp {^create_clock -name clk -period (\S+)} $line -> value]} {
      set period $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> check value]} {
      dict set uncertainty $check $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -(min|max) .*\[get_ports \{(.+)\}\]$} \
                 $line -> direction value side port]} {
      if {[dict exists $budgets $port] && [dict get $budgets $port direction] ne $direction} {
        stop "$port has both an input and an output delay"
      }
      dict set budgets $port direction $direction
      if {[dict exists $budgets $port $side]} {
        set value [expr {$side eq "max" ? max($value, [dict get $budgets $port $side]) : min($value, [dict get $budgets $port $side])}]
      }
      dict set budgets $port $side $value
    }
  }
  if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    stop "no period or uncertainty of clk in the slice's constraints"
  }
  if {[dict size $budgets] == 0} {
    stop "no port budget in the slice's constraints"
  }

  set file [open $out/slice_$corner.txt w]
  puts $file [list mean $mean]
  puts $file [list period $period]
  puts $file [list setup_uncertainty [dict get $uncertainty setup]]
  puts $file [list hold_uncertainty [dict get $uncertainty hold]]
  dict for {port budget} $budgets {
    foreach side {max min} {
      if {![dict exists $budget $side]} {
        fail "$port has no -$side delay"
        dict set budget $side ""
      }
    }
    puts $file [list port $port [dict get $budget direction] [dict get $budget max] [dict get $budget min]]
  }
  close $file
  puts [format "slice %s: mean clock arrival %.1f ps from the clock pin, %d port budgets" $corner $mean [dict size $budgets]]
  finish
}

# Slack step: the slice's own slack at each port against its budget, timed
# as its sign-off times it, with the drivers and loads of its constraints
if {$step eq "slack"} {
  set check [setting BUDGETS_CHECK]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set netlist [setting BUDGETS_SLICE_NETLIST]
  set spef [setting BUDGETS_SLICE_SPEF]
  require_file "slice netlist" $netlist
  require_file "slice SPEF" $spef
  read_libraries
  read_verilog $netlist
  if {![link_design atu_slice]} {
    stop "atu_slice does not link"
  }
  read_parasitics $spef
  read_constraints

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set file [open $out/slack_$corner.txt w]
  set timed 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $clock_ports} {
      continue
    }
    # An input with no check behind it reads a required time of exactly 0
    set slack ""
    # The transition that the slice's own constraints give an input
    set slew ""
    if {[get_property $port direction] eq "input"} {
      foreach edge {rise fall} {
        set value [get_property $port slew_${delay}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          set slew [expr {$slew eq "" ? $value : ($delay eq "max" ? min($slew, $value) : max($slew, $value))}]
        }
      }
    }
    if {[get_property $port direction] eq "input"
        && [llength [find_timing_paths -from $port -path_delay $delay]] == 0} {
      puts $file [list $name $slack $slew]
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $port slack_${delay}_$edge]
      if {![string is double -strict $value] || abs($value) >= 1e6} {
        continue
      }
      set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    }
    if {$slack ne ""} {
      incr timed
    }
    puts $file [list $name $slack $slew]
  }
  close $file
  puts [format "slack %s: %d of the slice's ports timed at %s" $corner $timed $check]
  finish
}

# Top step: each slice pin of each copy against its budget, setup at the
# slow corner or hold at the fast one
if {$step eq "top"} {
  set check [setting BUDGETS_CHECK]
  if {$check ni {setup hold}} {
    stop "BUDGETS_CHECK is '$check', not setup or hold"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set netlist [setting BUDGETS_TOP_NETLIST]
  set spef [setting BUDGETS_TOP_SPEF]
  set slice_file $out/slice_$corner.txt
  require_file "top netlist" $netlist
  require_file "top SPEF" $spef
  require_file "slice step's figures" $slice_file

  set file [open $slice_file]
  set budgets [dict create]
  set slice_figures [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq "port"} {
      lassign $line - port direction max min
      dict set budgets $port [dict create direction $direction max $max min $min]
    } else {
      dict set slice_figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  set mean [dict get $slice_figures mean]
  set period [dict get $slice_figures period]
  set uncertainty [dict get $slice_figures ${check}_uncertainty]

  # The slice's side is its own slack, the same in every copy
  set slack_file $out/slack_$corner.txt
  require_file "slack step's figures" $slack_file
  set file [open $slack_file]
  set own_slack [dict create]
  set own_slew [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set own_slack [lindex $line 0] [lindex $line 1]
    dict set own_slew [lindex $line 0] [lindex $line 2]
  }
  close $file

  read_libraries
  read_verilog $netlist
  if {![link_design ganymede_atu]} {
    stop "ganymede_atu does not link"
  }

  # Every copy must come in as the slice's timing view
  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "atu_slice"} {
      if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] in {"" NULL}} {
        stop "[get_full_name $cell] is not the slice's timing view"
      }
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != [setting BUDGETS_SLICE_COUNT]} {
    stop "[llength $slices] atu_slice instances, [setting BUDGETS_SLICE_COUNT] expected"
  }

  read_parasitics $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set object [get_pins -quiet $driver]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $driver]
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] != 1} {
      continue
    }

    # The slices' tied header bits drive nets that the top leaves without a load
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[lindex [split [get_full_name $load] /] 0] in $slices} {
        lappend unannotated $driver
        break
      }
    }
  }
  if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] nets at slice pins without parasitics, first driven by [lindex $unannotated 0]"
  }

  read_constraints

  # A copy's reference is its clock pin's arrival, midway between early
  # and late as the constraints count it, plus the slice's own mean
  set rows {}
  foreach slice $slices {
    set clock_pin [get_pins $slice/clk]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      stop "no clock arrival at $slice/clk"
    }
    set reference [expr {($early + $late) / 2 + $mean}]

    foreach pin [get_pins $slice/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      set direction [get_property $pin direction]

      # The timing views list the supplies as plain inputs
      if {$port in {clk VDD VSS}} {
        continue
      }
      set group [budget_group_of $port]
      if {$group eq ""} {
        fail "$slice/$port is in no group"
        continue
      }
      if {![dict exists $budgets $port]} {
        fail "$slice/$port has no budget in the slice's constraints"
        continue
      }
      set budget [dict get $budgets $port $delay]

      # Worst transition at the pin: latest arrival and earliest required
      # for setup, the reverse for hold. OpenSTA leaves the required time at
      # exactly 0 where an exception removes every check behind the pin, so
      # that counts as none.
      set arrival ""
      set required ""
      foreach edge {rise fall} {
        set time [get_property $pin arrival_${delay}_$edge]
        set slack [get_property $pin slack_${delay}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
          set arrival [expr {$arrival eq "" ? $time : ($delay eq "max" ? max($arrival, $time) : min($arrival, $time))}]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set time [expr {$delay eq "max" ? $time + $slack : $time - $slack}]
            if {$time == 0} {
              continue
            }
            set required [expr {$required eq "" ? $time : ($delay eq "max" ? min($required, $time) : max($required, $time))}]
          }
        }
      }

      # What each side may take: for an input the top's side ends at the
      # pin, for an output it starts there. The slice's output constraint
      # carries its own uncertainty, which the top's required time repeats.
      set status timed
      set used ""
      set top_slack ""
      set slice_slack ""
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set status "constant [sta::pin_sim_logic_value $pin]"
      } elseif {$direction eq "input"} {
        if {$arrival eq ""} {
          fail "$slice/$port has no arrival"
          set status "no arrival"
        } else {
          set used [expr {$arrival - $reference}]
          set top_slack [expr {$delay eq "max" ? $budget - $used : $used - $budget}]
          if {$required ne ""} {
            set slice_slack [expr {$delay eq "max" ? $required - $reference - $budget : $reference + $budget - $required}]
          } elseif {[llength [get_timing_edges -from $clock_pin -to $pin]] == 0} {
            set status "unused in the slice"
          } else {
            fail "$slice/$port has no required time"
            set status "no required time"
          }
        }
      } else {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength [get_timing_edges -from $clock_pin -to $pin]] == 0} {
          set status "driven by no register in the slice"
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                  && [llength [get_ports -quiet -of_objects $net]] == 0} {
          set status "no load in the top"
        } elseif {$required eq ""} {
          fail "$slice/$port has no required time"
          set status "no required time"
        } else {
          if {$delay eq "max"} {
            set promise [expr {$period + $reference - $budget - $uncertainty}]
            set used [expr {$period + $reference - $uncertainty - $required}]
            set top_slack [expr {$required - $promise}]
            set slice_slack [expr {$promise - $arrival}]
          } else {
            set promise [expr {$reference - $budget + $uncertainty}]
            set used [expr {$required - $reference - $uncertainty}]
            set top_slack [expr {$promise - $required}]
            set slice_slack [expr {$arrival - $promise}]
          }
        }
      }

      # The slice's side is its own slack, at the driver and load that its
      # constraints give the port. Whatever the view adds to that in the
      # top, mostly the delay into a heavier load than the constraints
      # promise, is the top's, so the two sides still add up to the pin's
      # slack in the top's run.
      set view_slack $slice_slack
      set slice_slack ""
      if {$status eq "timed" && $view_slack ne ""} {
        if {![dict exists $own_slack $port]} {
          fail "$port is not a port of the slice"
        } elseif {[dict get $own_slack $port] eq ""} {
          set status "untimed in the slice's own run"
        } else {
          set slice_slack [dict get $own_slack $port]
          set shift [expr {$view_slack - $slice_slack}]
          set top_slack [expr {$top_slack + $shift}]
          set used [expr {$delay eq "min" && $direction eq "input" ? $used + $shift : $used - $shift}]
        }
      }
      # The environment that the top gives the pin: the load on an output,
      # the transition at an input, the larger at setup and the smaller at hold
      set load ""
      set slew ""
      if {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
          set load [expr {1e15 * [$net capacitance [sta::cmd_scene] $delay]}]
        }
      } else {
        foreach edge {rise fall} {
          set value [get_property $pin slew_${delay}_$edge]
          if {![string is double -strict $value] || abs($value) >= 1e6} {
            continue
          }
          set slew [expr {$slew eq "" ? $value : ($delay eq "max" ? max($slew, $value) : min($slew, $value))}]
        }
      }
      set slice_slew [expr {[dict exists $own_slew $port] ? [dict get $own_slew $port] : ""}]
      lappend rows [list $corner $check $slice $group $port $direction $status $reference $arrival $required \
        $budget $used $top_slack $slice_slack $view_slack $load $slew $slice_slew]
    }
  }

  set file [open $out/${corner}_pins.csv w]
  puts $file "corner,check,slice,group,pin,direction,status,reference_ps,arrival_ps,required_ps,budget_ps,used_ps,top_slack_ps,slice_slack_ps,view_slack_ps,load_ff,slew_ps,slice_slew_ps"
  foreach row $rows {
    set fields [lrange $row 0 6]
    foreach value [lrange $row 7 end] {
      lappend fields [expr {$value eq "" ? "" : [ps $value]}]
    }
    puts $file [join $fields ,]
  }
  close $file
  puts [format "%s %s: %d pins of %d copies, the slice's mean clock arrival %.1f ps from its clock pin" \
    $corner $check [llength $rows] [llength $slices] $mean]
  finish
}

# Table step: doc/budgets_table.rst and the figures of each group, from both corners
if {$step eq "table"} {
  set table [setting BUDGETS_TABLE]
  set run [setting BUDGETS_RUN]
  set sources [setting BUDGETS_SOURCES]

  proc read_rows { path } {
    require_file "pin table" $path
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header [split [lindex $lines 0] ,]
    set rows {}
    foreach line [lrange $lines 1 end] {
      set row {}
      foreach name $header value [split $line ,] {
        dict set row $name $value
      }
      lappend rows $row
    }
    if {[llength $rows] == 0} {
      stop "$path holds no pins"
    }
    return $rows
  }

  proc starred { slack } {
    return [expr {$slack < 0 ? "$slack *" : $slack}]
  }

  proc pick_value { which old value } {
    if {$old eq ""} {
      return $value
    }
    return [expr {$which eq "max" ? max($old, $value) : min($old, $value)}]
  }

  proc keep_worst { found_name key row value } {
    upvar $found_name found
    if {![dict exists $found $key] || $value < [dict get $found $key value]} {
      dict set found $key [dict create value $value row $row]
    }
  }

  set setup [read_rows $out/ss_pins.csv]
  set hold [read_rows $out/ff_pins.csv]
  set slices [lsort -unique -dictionary [lmap row $setup {dict get $row slice}]]
  set group_names [lmap {group direction patterns} $budget_groups {set group}]

  # Worst of each side, of their sum and of the range that both keep.
  # At setup the budget may rise to what the slice leaves and must cover
  # what the top uses; at hold the reverse.
  set figures [dict create]
  set below 0
  set group_csv [list "check,group,direction,budget_ps,low_ps,high_ps,top_slack_ps,top_pin,slice_slack_ps,slice_pin,sum_ps,sum_pin,timed_pins,load_ff,slew_ps,slice_slew_ps"]
  set pin_csv [list "check,group,pin,direction,budget_ps,low_ps,high_ps,load_ff,slew_ps,slice_slew_ps"]
  foreach {check rows} [list setup $setup hold $hold] {
    set worst [dict create]
    set budgets [dict create]
    set timed [dict create]
    set pins [dict create]
    set environment [dict create]
    foreach row $rows {
      # Range of each pin over the copies, in the sense of the check, and
      # the top's environment at the pin: the heaviest load and slowest
      # transition at setup, the lightest and fastest at hold
      set pin [dict get $row pin]
      if {![dict exists $pins $pin]} {
        dict set pins $pin [dict create group [dict get $row group] direction [dict get $row direction] \
          budget [dict get $row budget_ps] low "" high "" load "" slew "" slice_slew [dict get $row slice_slew_ps]]
      }
      if {[dict get $row status] eq "timed"} {
        set group [dict get $row group]
        set budget [dict get $row budget_ps]
        set top [dict get $row top_slack_ps]
        set slice [dict get $row slice_slack_ps]
        set entry [dict get $pins $pin]
        if {$check eq "setup"} {
          set bounds [list [expr {$top eq "" ? "" : $budget - $top}] [expr {$slice eq "" ? "" : $budget + $slice}]]
        } else {
          set bounds [list [expr {$slice eq "" ? "" : $budget - $slice}] [expr {$top eq "" ? "" : $budget + $top}]]
        }
        foreach {key pick} {low max high min} value $bounds {
          if {$value ne ""} {
            dict set entry $key [pick_value $pick [dict get $entry $key] $value]
          }
        }
        set pick [expr {$check eq "setup" ? "max" : "min"}]
        foreach {key column} {load load_ff slew slew_ps} {
          set value [dict get $row $column]
          if {$value eq ""} {
            continue
          }
          dict set entry $key [pick_value $pick [dict get $entry $key] $value]
          set old [expr {[dict exists $environment $group $key] ? [dict get $environment $group $key] : ""}]
          dict set environment $group $key [pick_value $pick $old $value]
        }
        set value [dict get $row slice_slew_ps]
        if {$value ne ""} {
          set old [expr {[dict exists $environment $group slice_slew] ? [dict get $environment $group slice_slew] : ""}]
          dict set environment $group slice_slew [pick_value [expr {$check eq "setup" ? "min" : "max"}] $old $value]
        }
        dict set pins $pin $entry
      }

      set group [dict get $row group]
      set place "[dict get $row slice]/[dict get $row pin]"
      set budget [dict get $row budget_ps]
      if {![dict exists $budgets $group] || $budget ni [dict get $budgets $group]} {
        dict lappend budgets $group $budget
      }
      set top [dict get $row top_slack_ps]
      set slice [dict get $row slice_slack_ps]
      if {$top ne ""} {
        keep_worst worst [list $group $check top] $place $top
        keep_worst worst [list $group $check top [dict get $row slice]] $place $top
        set low [expr {$check eq "setup" ? $budget - $top : -($budget + $top)}]
        keep_worst worst [list $group $check low] $place [expr {-$low}]
        if {$top < 0} {
          incr below
        }
      }
      if {$slice ne ""} {
        keep_worst worst [list $group $check slice] $place $slice
        set high [expr {$check eq "setup" ? $budget + $slice : -($budget - $slice)}]
        keep_worst worst [list $group $check high] $place $high
        if {$slice < 0} {
          incr below
        }
      }
      if {$top ne "" && $slice ne ""} {
        keep_worst worst [list $group $check sum] $place [expr {$top + $slice}]
        dict incr timed $group
      }
    }
    dict set figures $check $worst

    foreach group $group_names {
      if {![dict exists $worst [list $group $check top]] || ![dict exists $worst [list $group $check slice]]} {
        if {[dict exists $budgets $group]} {
          lappend group_csv [join [list $check $group [dict get $budget_groups_direction $group] \
            [join [dict get $budgets $group] /] {} {} {} {} {} {} {} {} 0 {} {} {}] ,]
        }
        continue
      }
      set direction [dict get $budget_groups_direction $group]
      set budget [join [dict get $budgets $group] /]
      set group_environment [lmap key {load slew slice_slew} {
        expr {[dict exists $environment $group $key] ? [ps [dict get $environment $group $key]] : ""}
      }]
      set top [dict get $worst [list $group $check top]]
      set slice [dict get $worst [list $group $check slice]]
      set sum [dict get $worst [list $group $check sum]]
      # Low and high ends of the budget, in the sense of the check
      set low [expr {-[dict get $worst [list $group $check low] value]}]
      set high [dict get $worst [list $group $check high] value]
      if {$check eq "hold"} {
        lassign [list [expr {-$high}] [expr {-$low}]] low high
      }
      dict set figures range $check $group [list $low $high]
      lappend group_csv [join [list $check $group $direction $budget [ps $low] [ps $high] \
        [dict get $top value] [dict get $top row] [dict get $slice value] [dict get $slice row] \
        [ps [dict get $sum value]] [dict get $sum row] [dict get $timed $group] {*}$group_environment] ,]
    }
    foreach pin [lsort -dictionary [dict keys $pins]] {
      set entry [dict get $pins $pin]
      set fields [list $check [dict get $entry group] $pin [dict get $entry direction] [dict get $entry budget]]
      foreach key {low high load slew slice_slew} {
        set value [dict get $entry $key]
        lappend fields [expr {$value eq "" ? "" : [ps $value]}]
      }
      lappend pin_csv [join $fields ,]
    }
  }
  foreach {name lines} [list groups.csv $group_csv pins.csv $pin_csv] {
    set file [open $out/$name w]
    puts $file "# Generated by flow/lib/budgets.tcl (make budgets, run $run), do not edit"
    puts $file [join $lines "\n"]
    close $file
  }

  set text {}
  lappend text ".. Generated by flow/lib/budgets.tcl from $sources, do not edit. Rebuilt by make budgets."
  lappend text ""
  lappend text "Run ``$run``. The top's netlist and extracted parasitics with each slice"
  lappend text "copy as the slice's timing view, clocks propagated, functional mode. Setup"
  lappend text "is at SS and hold at FF, in ps. A slack below zero is marked with an asterisk."
  if {$below == 0} {
    lappend text "Every slack on both sides is zero or more."
  } else {
    lappend text "$below slacks are below zero."
  }
  lappend text ""

  foreach {check corner_name} {setup SS hold FF} {
    set worst [dict get $figures $check]
    set rows [expr {$check eq "setup" ? $setup : $hold}]

    # Each group with both sides, the worst pin on each and of their sum
    lappend text ".. csv-table:: Budgets and slack of each group, $check at $corner_name, worst of the eight copies"
    lappend text "   :header: group, dir, budget, top's slack, slice's slack, worst sum, budget range"
    lappend text "   :widths: 12 6 7 22 22 22 12"
    lappend text ""
    foreach group $group_names {
      set direction [string range [dict get $budget_groups_direction $group] 0 [expr {[dict get $budget_groups_direction $group] eq "input" ? 1 : 2}]]
      if {![dict exists $figures range $check $group]} {
        set row [lsearch -inline -exact -index 0 [lmap row $rows {list [dict get $row group] [dict get $row status] [dict get $row budget_ps]}] $group]
        if {$row eq ""} {
          fail "$group matches no slice pin"
          continue
        }
        lappend text "   ``$group``, $direction, [lindex $row 2], \"[lindex $row 1]\", , , "
        continue
      }
      set cells {}
      foreach side {top slice sum} {
        set entry [dict get $worst [list $group $check $side]]
        lappend cells "\"[starred [ps [dict get $entry value]]] (``[dict get $entry row]``)\""
      }
      lassign [dict get $figures range $check $group] low high
      set budget [join [lsort -unique -real [lmap row $rows {
        expr {[dict get $row group] eq $group ? [dict get $row budget_ps] : [continue]}
      }]] /]
      set range [expr {$low <= $high ? "[ps $low] to [ps $high]" : "none ([ps $low] above [ps $high])"}]
      lappend text "   ``$group``, $direction, $budget, [join $cells {, }], \"$range\""
    }
    lappend text ""

    # Top's side by group and copy
    lappend text ".. csv-table:: Top's slack against the budgets, $check at $corner_name, worst pin of each group and copy"
    lappend text "   :header: group, [join $slices {, }]"
    lappend text "   :widths: 16[string repeat { 10} [llength $slices]]"
    lappend text ""
    foreach group $group_names {
      set cells {}
      foreach slice $slices {
        if {[dict exists $worst [list $group $check top $slice]]} {
          lappend cells [starred [ps [dict get $worst [list $group $check top $slice] value]]]
        } else {
          lappend cells "not timed"
        }
      }
      lappend text "   ``$group``, [join $cells {, }]"
    }
    lappend text ""
  }

  # References of the copies
  lappend text ".. csv-table:: Reference of each copy, the mean clock arrival at its registers"
  lappend text "   :header: corner, [join $slices {, }]"
  lappend text "   :widths: 16[string repeat { 10} [llength $slices]]"
  lappend text ""
  foreach {corner_name rows} [list SS $setup FF $hold] {
    set cells {}
    foreach slice $slices {
      set row [lsearch -inline -exact -index 0 [lmap row $rows {list [dict get $row slice] [dict get $row reference_ps]}] $slice]
      lappend cells [lindex $row 1]
    }
    lappend text "   $corner_name, [join $cells {, }]"
  }
  lappend text ""

  # Pins that neither side times, by cause
  set untimed [dict create]
  foreach row [concat $setup $hold] {
    if {[dict get $row status] ne "timed" && [dict get $row slice] eq [lindex $slices 0]} {
      dict set untimed [dict get $row pin] [dict get $row status]
    }
  }
  if {[dict size $untimed] > 0} {
    set causes [dict create]
    dict for {pin status} $untimed {
      dict lappend causes $status $pin
    }
    lappend text ".. csv-table:: Pins without a figure on one side, in every copy"
    lappend text "   :header: pins, cause"
    lappend text "   :widths: 60 40"
    lappend text ""
    dict for {status pins} $causes {
      lappend text "   \"[join [lmap pin [lsort -dictionary $pins] {string cat ``$pin``}] {, }]\", $status"
    }
    lappend text ""
  }

  set file [open $table.tmp w]
  puts -nonewline $file [join $text "\n"]
  close $file
  file rename -force $table.tmp $table
  puts "budgets: [llength $setup] pins at SS and [llength $hold] at FF written to $table and $out/groups.csv"
  if {$below > 0} {
    fail "$below slacks below zero on the top's or the slice's side (see $table)"
  }
  finish
}

stop "BUDGETS_STEP is '$step', not slice, top or table"
