# Hold cells off the slices' ready paths, sourced by the top's ECO where TOP_ECO_HOLD_MOVES is 1
#
# The top's hold repair puts its delay cells at a register's input. Where a
# short path from another register joins a slice's ready path at a gate
# ahead of that input, the cells delay the ready path as well: two HB4 cells
# took 223 ps of lookup_ready's 15 ps margin across the slice pin. Each such
# cell is taken out and the same cells go in front of the joining gate's
# input on the short path, where only the short path sees them. Hold repair
# runs after this and mends what is left.

proc eco_path_pins { path } {
  return [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
}

proc eco_hold_moves { through setup_limit } {
  set block [ord::get_db_block]
  set moved 0
  set done [dict create]
  # Paths are read to names first, since an edit leaves path objects stale
  set long_paths {}
  foreach path [find_timing_paths -through [get_pins $through] -path_delay max -group_path_count 400 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $done $endpoint]} {
      dict set done $endpoint 1
      lappend long_paths [list $endpoint [eco_path_pins $path]]
    }
  }
  foreach entry $long_paths {
    lassign $entry endpoint long

    # Hold cells on the long path, by their output pins
    set cells {}
    foreach name $long {
      if {[$block findInst [join [lrange [split $name /] 0 end-1] /]] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match HB*xp67_* [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
    if {[llength $cells] == 0} {
      continue
    }

    # The short path into the same input, and the gate input where it joins
    # the long one: the pin ahead of its first pin on the long path
    set short_path [find_timing_paths -to [get_pins $endpoint] -path_delay min]
    if {[llength $short_path] == 0} {
      continue
    }
    set short [eco_path_pins [lindex $short_path 0]]
    set join ""
    for {set index 1} {$index < [llength $short]} {incr index} {
      if {[lindex $short $index] in $long} {
        set join [lindex $short [expr {$index - 1}]]
        break
      }
    }
    if {$join eq "" || [get_property [get_pins $join] direction] ne "input"} {
      continue
    }
    # Only cells that lie after the join are on both paths
    set join_index [lsearch -exact $long [lindex $short [expr {$index}]]]
    set shared {}
    foreach cell $cells {
      if {[lsearch -exact $long $cell/Y] > $join_index && [lsearch -exact $short $cell/Y] >= 0} {
        lappend shared $cell
      }
    }
    if {[llength $shared] == 0} {
      continue
    }

    # Take the shared cells out, joining each one's input and output nets
    set masters {}
    foreach name $shared {
      set inst [$block findInst $name]
      lappend masters [[$inst getMaster] getName]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
          lappend ::eco_touched_nets [$in_net getName]
        }
      }
      lappend ::eco_touched_nets [$in_net getName] [$out_net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }

    # The same cells in a chain ahead of the joining gate's input
    set gate_name [join [lrange [split $join /] 0 end-1] /]
    set pin_name [lindex [split $join /] end]
    set gate [$block findInst $gate_name]
    set load [$gate findITerm $pin_name]
    set net [$load getNet]
    lassign [$gate getLocation] x y
    $load disconnect
    foreach master $masters {
      set name eco_hold_move_$::eco_hold_moved
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net $out
      incr ::eco_hold_moved
    }
    $load connect $net
    lappend ::eco_touched_nets [[$load getNet] getName]
    incr moved [llength $masters]
    utl::info FLW 7120 "ECO: [llength $masters] hold cells move from the input of $endpoint to $join."
  }
  return $moved
}
set ::eco_hold_moved 0
