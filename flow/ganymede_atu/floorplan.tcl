# Top floorplan: the slices in two rows about the spine, and fences for the logic tied to a place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slice_master [[ord::get_db] findMaster atu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The north row (slices 0 to 3, west to east) is placed R0 with its pins on
# its south edge, and the south row (4 to 7) mirrored (MX), so every slice's
# pin edge faces the spine.
set margin_x 10.0
set margin_y 5.0
set channel 10.0
set spine 50.0
set south_y $margin_y
set north_y [expr {$margin_y + $slice_height + $spine}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
if {2 * $margin_x + 4 * $slice_width + 3 * $channel > $die_width + 0.01
    || 2 * $margin_y + 2 * $slice_height + $spine > $die_height + 0.01} {
  utl::error FLW 7050 "Slices of $slice_width x $slice_height um do not fit the die."
}

for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set x [expr {$margin_x + $column * ($slice_width + $channel)}]
  if {$slice < 4} {
    place_macro -macro_name u_slice_$slice -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name u_slice_$slice -location [list $x $south_y] -orientation MX
  }
}

# Fences: each holds the cells whose names match its patterns
proc fence { name box_um patterns } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign $box_um x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 7051 "Fence $name matches no cell."
  }
  utl::info FLW 7052 "Fence $name: $count cells in $box_um."
}

set north_top [expr {$north_y + $slice_height}]
set south_top [expr {$south_y + $slice_height}]
proc channel_x { west_column } {
  upvar margin_x margin_x slice_width slice_width channel channel
  set x0 [expr {$margin_x + ($west_column + 1) * $slice_width + $west_column * $channel}]
  return [list $x0 [expr {$x0 + $channel}]]
}

# Pass-through stations in the north-row channels 0/1 and 2/3
lassign [channel_x 0] x0 x1
fence pt_station_1 [list $x0 $north_y $x1 $north_top] {u_pt_station_1.*}
lassign [channel_x 2] x0 x1
fence pt_station_2 [list $x0 $north_y $x1 $north_top] {u_pt_station_2.*}

# Table-line input register in the east margin over the south row, beside its pins
set east_x [expr {$margin_x + 4 * $slice_width + 3 * $channel}]
fence line_input [list $east_x $south_y [expr {$die_width - 1.08}] $south_top] {u_walker.response_*}
