# Pin rows: ports matched by name pattern, spread evenly along a stretch of one die edge

# Each entry of order is a list of name patterns that share one bus order, so
# {a_hdr* b_hdr*} interleaves the two buses bit by bit. Pins go in entry
# order, then by bit, from the low end of the stretch (west or south).
proc place_pin_row { order edge layer from_um to_um } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech_layer [[ord::get_db_tech] findLayer $layer]

  set keyed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    for {set rank 0} {$rank < [llength $order]} {incr rank} {
      set hit 0
      foreach pattern [lindex $order $rank] {
        if {[string match $pattern $name]} {
          set hit 1
        }
      }
      if {$hit} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list $rank $bit $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend names [lindex $entry 2]
  }
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 7040 "No pin matches $order."
  }

  # Tracks of the pin layer across the edge
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set step [expr {($to_um - $from_um) * $dbu / max($count - 1, 1)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 7041 "$count pins between $from_um and $to_um um on the $edge edge are closer than two $layer tracks."
  }

  # The pin runs into the die, across the edge
  set die [$block getDieArea]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set size [expr {$edge in {south north} ? [list $width 0.192] : [list 0.192 $width]}]
  set index 0
  foreach name $names {
    set along [expr {$from_um * $dbu + $index * $step}]
    set along [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
    set along [expr {$along / double($dbu)}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  utl::info FLW 7042 [format "%d pins on the %s edge from %.1f to %.1f um on %s, %.3f um apart." \
    $count $edge $from_um $to_um $layer [expr {$step / $dbu}]]
  return $count
}

# Every signal port must have been placed by a row
proc check_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 7043 "Ports in no pin row: [join [lrange $missing 0 9] {, }]"
  }
}
