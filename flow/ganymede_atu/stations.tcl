# Pass-through stations, bit by bit beside their pins: after tap cells, before the grid

# Station bit b stands in the row nearest to the pin of bit b, so the 577
# wires of each segment run straight along M6 over the north row. Left to
# the placer, the stations would bunch in part of the channel and the bundle
# would overflow M6 between them. Two flops share a row, and the rest of the
# row is left for their inverters and for repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set flops_per_row 2

proc station_flops { prefix } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^${prefix}\\.out_data\\\\\\\[(\\d+)\\\\\\\]" $name -> bit]} {
      dict set flops $bit $inst
    } elseif {[string match "${prefix}.out_valid*" $name]} {
      dict set flops valid $inst
    }
  }
  return $flops
}

proc pin_y { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_station { prefix pin_prefix x0 x1 } {
  upvar flops_per_row flops_per_row
  place_beside_pins [station_flops $prefix] $pin_prefix $x0 $x1 $flops_per_row $prefix
}

# Places one cell per bit in the channel's free row nearest to the bit's pin
proc place_beside_pins { cells pin_prefix x0 x1 per_row what } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Rows of the channel and what the tap cells already hold in them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] 0]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]] && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lassign [dict get $rows [$box yMin]] left right orient used
      if {[$box xMin] - $left < $right - [$box xMax]} {
        set left [expr {max($left, [$box xMax])}]
      } else {
        set right [expr {min($right, [$box xMin])}]
      }
      dict set rows [$box yMin] [list $left $right $orient $used]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]

  set placed 0
  dict for {bit inst} $cells {
    set pin [expr {$bit eq "valid" ? "${pin_prefix}_valid" : "${pin_prefix}_data\[$bit\]"}]
    set target [pin_y $pin]

    # The free row nearest to the pin
    set best ""
    foreach y $row_ys {
      lassign [dict get $rows $y] left right orient used
      if {$used >= $per_row} {
        continue
      }
      if {$best eq "" || abs($y - $target) < abs($best - $target)} {
        set best $y
      }
    }
    if {$best eq ""} {
      utl::error FLW 7070 "No row left in the channel for $what bit $bit."
    }
    lassign [dict get $rows $best] left right orient used
    set width [[$inst getMaster] getWidth]
    set x [expr {$left + $used * $width}]
    if {$x + $width > $right} {
      utl::error FLW 7072 "$what bit $bit does not fit in its row."
    }
    $inst setOrient $orient
    $inst setLocation $x $best
    $inst setPlacementStatus FIRM
    dict set rows $best [list $left $right $orient [expr {$used + 1}]]
    incr placed
  }
  utl::info FLW 7071 "$what: $placed cells placed beside their pins."
}

set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster atu_slice]
set slice_width [$slice_master getWidth]
set margin [expr {round(10.0 * $dbu)}]
set channel [expr {round(10.0 * $dbu)}]
foreach {prefix pin_prefix west_column} {u_pt_station_1 pt_in 0 u_pt_station_2 pt_out 2} {
  set x0 [expr {$margin + ($west_column + 1) * $slice_width + $west_column * $channel}]
  place_station $prefix $pin_prefix $x0 [expr {$x0 + $channel}]
}

# Repeaters on the 300 um hop from station 1 to station 2, one per bit in the
# channel between slices 1 and 2, halfway along the hop. The hop has no rows
# under it elsewhere, and left to repair its wires miss the slew limit.
# They are kept from the buffer removal at the start of global placement.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set repeaters [dict create]
dict for {bit flop} [station_flops u_pt_station_2] {
  set d_pin [$flop findITerm D]
  set hop_net [$d_pin getNet]
  set suffix [expr {$bit eq "valid" ? "valid" : $bit}]
  set repeater [odb::dbInst_create $block $buffer_master "u_pt_repeater_$suffix"]
  set out_net [odb::dbNet_create $block "pt_repeater_$suffix"]
  $d_pin disconnect
  $d_pin connect $out_net
  [$repeater findITerm A] connect $hop_net
  [$repeater findITerm Y] connect $out_net
  $repeater setDoNotTouch 1
  dict set repeaters $bit $repeater
}
set x0 [expr {$margin + 2 * $slice_width + $channel}]
place_beside_pins $repeaters pt_out $x0 [expr {$x0 + $channel}] 2 "pass-through repeaters"

# Drivers at both ends of the pass-through, one BUFx12f per bit. From the
# pt_in pins to station 1 and from station 2 to the pt_out pins each wire
# crosses a whole slice (140 um), where no row can take a repeater. Left to
# the port buffer and the station's own inverter, these wires miss the slew
# limit at SS. The input drivers stand in the west margin beside their pins,
# the output drivers beside station 2, so that each crossing is driven by a
# strong buffer at its start.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
proc pass_through_bits {} {
  set bits [dict create valid {}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^pt_in_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      dict set bits $bit {}
    }
  }
  return [dict keys $bits]
}

# A buffer between a port net's pin side and the rest of the net: for an
# input it takes over every load, for an output the driver
proc port_driver { block master port name dir } {
  set net [[$block findBTerm $port] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {$dir eq "in"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inner
        incr drivers
      }
    }
    if {$drivers != 1} {
      utl::error FLW 7073 "$port has $drivers drivers, not one."
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $inst setDoNotTouch 1
  return $inst
}

set in_drivers [dict create]
set out_drivers [dict create]
foreach bit [pass_through_bits] {
  set suffix [expr {$bit eq "valid" ? "valid" : $bit}]
  set in_port [expr {$bit eq "valid" ? "pt_in_valid" : "pt_in_data\[$bit\]"}]
  set out_port [expr {$bit eq "valid" ? "pt_out_valid" : "pt_out_data\[$bit\]"}]
  dict set in_drivers $bit [port_driver $block $driver_master $in_port u_pt_in_driver_$suffix in]
  dict set out_drivers $bit [port_driver $block $driver_master $out_port u_pt_out_driver_$suffix out]
}
set x0 [$core xMin]
place_beside_pins $in_drivers pt_in $x0 $margin 2 "pass-through input drivers"
set x0 [expr {$margin + 3 * $slice_width + 2 * $channel}]
place_beside_pins $out_drivers pt_out $x0 [expr {$x0 + $channel}] 2 "pass-through output drivers"
