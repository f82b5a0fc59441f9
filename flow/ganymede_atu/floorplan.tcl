# Top floorplan: the slices in two rows about the spine, and a fence for the table-line register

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

# Table-line input register in the east margin over the south row, beside its pins
set east_x [expr {$margin_x + 4 * $slice_width + 3 * $channel}]
set region [odb::dbRegion_create $block line_input]
odb::dbBox_create $region [expr {round($east_x * $dbu)}] [expr {round($south_y * $dbu)}] \
  [expr {round(($die_width - 1.08) * $dbu)}] [expr {round(($south_y + $slice_height) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region line_input]
foreach inst [$block getInsts] {
  if {[string match u_walker.response_* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 7051 "No cell of the table-line register found."
}
utl::info FLW 7052 "Table-line register: [llength [$group getInsts]] cells fenced into the east margin."
