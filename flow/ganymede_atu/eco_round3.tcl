# Third round of the top ECO, sourced by flow/ganymede_atu/eco.tcl in the
# session of round 3, which reads round 2's routed database and its
# extraction: the long pass-through crossings' slew, then setup and hold.
# Round 4 runs it again on sign-off's extraction of round 3's database.
#
# Round 2 moves clock pins and then repairs hold on wire estimates, so a
# clock move can still cost hold beyond its 14 ps margin. This round moves
# only the few clock pins that round 2's routed wires leave over the slew
# limit, and repairs on the extracted parasitics of every other net.

# Long two-pin nets whose load reads over 85% of the slew limit on this
# extraction. After round 2 they are the pass-through's crossings, from the
# pt_in drivers over slice 0 to station 1 and from station 2's channel to
# the pt_out repeaters. Where a row lies within 45 um of the net's midpoint
# (the margin north of the outer columns, or the channel between the rows),
# a repeater goes there and each half of the crossing is routed again. The
# rest are listed and left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_slew_limit [expr {0.85 * 320.0}]
set eco_long_net [expr {100 * $dbu}]
# The wire's delay grows with the square of its length, so even with the
# detour a 150 um crossing split there becomes two of at most about 120 um
set eco_row_reach [expr {45 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set eco_repeated 0
set eco_left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver ""
  set load ""
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend points $x $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign $points x0 y0 x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $eco_long_net} {
    continue
  }
  set load_pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
  set slew [get_property $load_pin slew_max]
  if {$slew <= $eco_slew_limit} {
    continue
  }
  # Nearest point of a row to the midpoint
  set mx [expr {($x0 + $x1) / 2}]
  set my [expr {($y0 + $y1) / 2}]
  set best ""
  set best_distance 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set px [expr {min(max($mx, $rx0), $rx1)}]
    set py [expr {min(max($my, $ry0), $ry1)}]
    set distance [expr {abs($px - $mx) + abs($py - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  set name [$net getName]
  if {$best_distance > $eco_row_reach} {
    utl::info FLW 7111 [format "ECO round %d: %s (%.3f ns at %s) has no row within 45 um of its midpoint; left." \
      $round $name [expr {$slew / 1000.0}] [get_full_name $load_pin]]
    incr eco_left
    continue
  }
  # The repeater is made as the clock ECO makes its buffers, since
  # insert_buffer can crash here while naming its cell
  lassign $best px py
  set cell_name [eco_free_name eco_crossing_${round}_$eco_repeated]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $cell_name]
  set out [odb::dbNet_create $block ${cell_name}_net]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  $repeater setLocation $px $py
  $repeater setPlacementStatus PLACED
  $load disconnect
  $load connect $out
  lappend ::eco_touched_nets $name
  incr eco_repeated
  utl::info FLW 7110 [format "ECO round %d: %s (%.3f ns at %s) takes a repeater at (%.1f, %.1f), %.1f um from its midpoint." \
    $round $name [expr {$slew / 1000.0}] [get_full_name $load_pin] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
    [expr {double($best_distance) / $dbu}]]
}

# Round 2 judges its clock moves on wire estimates, and its hold cells can
# drive long wires, so clock pins and data slew are checked again on its
# routed wires.
set sink_moves 0
if {$round < 4 || $eco_moves_clocks} {
  set sink_moves [eco_clock_sinks $round 55.0 0]
}
repair_design -slew_margin 20 -cap_margin 10

# On sign-off's extraction, hold cells that setup misses can spare go first
# (flow/ganymede_atu/eco_hold_trim.tcl)
set trimmed 0
if {$round == 4} {
  source $::env(PROJECT_FLOW)/ganymede_atu/eco_hold_trim.tcl
  set trimmed [eco_trim_hold_cells 10.0 10.0]
}
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 6
set_dont_use $delay_cells
set changed [eco_changed]
utl::info FLW 7112 "Top ECO round $round: $eco_repeated crossings repeated, $eco_left slow crossings left, $sink_moves clock pins or cells moved for slew, $trimmed hold cells taken out, $changed cells added or changed."
