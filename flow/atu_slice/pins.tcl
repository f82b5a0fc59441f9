# Slice pins: all on the south edge, facing the spine, on M5

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# West to east: requests, sweep, clock and test, the table line, then the
# walk request and the results that leave toward the east end of the spine.
# Each entry is a list of name patterns that share one bus order, so the two
# lookup headers are interleaved bit by bit (both ports write the same
# input-queue bit).
set pin_order {
  lookup0_valid lookup1_valid lookup_ready
  {lookup0_hdr* lookup1_hdr*}
  sweep_valid sweep_host* sweep_done sweep_busy*
  rst_n clk scan_en test_mode scan_in* scan_out*
  fill_valid fill_entry* fill_err fill_ready
  fill_data*
  miss_valid miss_ready miss_entry* miss_host* miss_line*
  error_valid error_ready error_hdr*
  xlat_valid xlat_ready xlat_hdr*
}

set keyed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rank -1
  for {set index 0} {$index < [llength $pin_order]} {incr index} {
    foreach pattern [lindex $pin_order $index] {
      if {[string match $pattern $name]} {
        set rank $index
      }
    }
    if {$rank >= 0} {
      break
    }
  }
  if {$rank < 0} {
    utl::error FLW 7001 "Slice pin $name has no place in the pin order."
  }
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  lappend keyed [list $rank $bit $name]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

# Spread evenly over the core's width, on M5 tracks
set track_pitch 0.048
set track_offset 0.012
set dbu [$block getDefUnits]
set left [expr {[$core xMin] / double($dbu) + 1.0}]
set right [expr {[$core xMax] / double($dbu) - 1.0}]
set count [llength $ordered]
set step [expr {($right - $left) / ($count - 1)}]
if {$step < 2 * $track_pitch} {
  utl::error FLW 7002 "$count slice pins need [expr {2 * $track_pitch * $count}] um of edge."
}
set bottom [expr {[$die yMin] / double($dbu)}]

set position 0
foreach entry $ordered {
  set x [expr {$left + $position * $step}]
  set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  place_pin -pin_name [lindex $entry 2] -layer M5 -location [list $x $bottom] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr position
}
utl::info FLW 7003 "Placed $count slice pins on the south edge, [format %.3f $step] um apart."
