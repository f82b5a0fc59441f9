# Repeater beside each slice output pin

# The slice is closed against a 4 fF load on every output. A slice output
# whose first load in the top is farther away would drive the whole wire, so
# a buffer is placed at the pin and drives the wire instead.
proc slice_pin_buffers { cell reach } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atu_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set nearest ""
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        lassign [$other getAvgXY] - load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
      }
      if {$nearest eq "" || $nearest <= $reach * $dbu} {
        continue
      }
      # Made by odb, since insert_buffer can crash while naming its cell.
      # The buffer keeps the top's net, so that its name stays.
      set buffer [odb::dbInst_create $block $master slice_pin_buffer_$count]
      set pin_net [odb::dbNet_create $block slice_pin_buffer_${count}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 7090 "$count slice outputs buffered at the pin with $cell."
}
