# Hold cells that a setup miss can spare
#
# The hold cells on an input are sized in several steps on estimated wires,
# and on sign-off's extraction some inputs hold by far more than they need
# while they miss setup at SS. In make-signoff-6 walk_rsp_data[491] passed
# four HB4 cells (0.50 ns at SS) into its register, held by 74.5 ps at FF
# and missed setup by 15.0 ps. On every path that misses setup by less than
# the setup margin, the hold cell nearest its end is taken out where the
# path's hold slack less the cell's delay stays above the hold margin at both
# corners. One cell a path: the timer does not see a removal before the next
# query, and in top-repair-1 the hold it reported left on a path rose from
# one cell to the next. Returns the number of cells taken out.

# Delay of a cell's arc on a path, and the path's slack, at one corner
proc eco_hold_cell_delay { path inst_name } {
  set arrival_in ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first "$inst_name/" $name] != 0} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set arrival_in [get_property $point arrival]
    } elseif {$arrival_in ne ""} {
      return [expr {[get_property $point arrival] - $arrival_in}]
    }
  }
  return ""
}

proc eco_trim_hold_cells { setup_margin hold_margin } {
  set removed 0
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
    set cells {}
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "" || $db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      if {[string match HB*xp67_* [[$inst getMaster] getName]] && [$inst getName] ni $cells} {
        set cells [linsert $cells 0 [$inst getName]]
      }
    }
    foreach cell [lrange $cells 0 0] {
      set slack_left 1e9
      foreach corner {slow fast} {
        set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/A] -to [get_pins $end] \
                                 -corner $corner] 0]
        if {$hold_path eq ""} {
          set slack_left -1e9
          break
        }
        set delay [eco_hold_cell_delay $hold_path $cell]
        if {$delay eq ""} {
          set slack_left -1e9
          break
        }
        set slack_left [expr {min($slack_left, [get_property $hold_path slack] - $delay)}]
      }
      if {$slack_left < $hold_margin} {
        continue
      }
      set inst [[ord::get_db_block] findInst $cell]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend ::eco_touched_nets [$net getName]
        }
      }
      remove_buffers $cell
      incr removed
      utl::info FLW 7114 [format "ECO: hold cell %s on the path to %s taken out, %.1f ps of hold left." \
        $cell $end $slack_left]
    }
  }
  return $removed
}
