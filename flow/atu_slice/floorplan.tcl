# Slice SRAMs: four along the north edge in two face-to-face pairs, one pair a bank

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tag and data of a bank face each other across a channel that holds the
# bank's way compare and select. The pins are on the macro's west edge, so
# the western macro of a pair is mirrored (MY). Tags go to the outer edges and
# data to the middle, next to the line buffer that also feeds the decision.
set channel 20.0
set sram_width 16.72
set sram_height 84.0
set row_height 0.27
set rows_below [expr {int(($core_top - $sram_height - $core_bottom) / $row_height)}]
set sram_y [expr {$core_bottom + $rows_below * $row_height}]

set srams [dict create]
set slots [dict create \
  tag0 [list $core_left MY] \
  data0 [list [expr {$core_left + $sram_width + $channel}] R0] \
  data1 [list [expr {$core_right - 2 * $sram_width - $channel}] MY] \
  tag1 [list [expr {$core_right - $sram_width}] R0]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  set role [expr {[string match -nocase *tag* $name] ? "tag" : "data"}]
  if {![regexp {bank\D*(\d)} $name -> bank]} {
    utl::error FLW 7010 "Cannot tell the bank of SRAM $name."
  }
  set slot $role$bank
  if {![dict exists $slots $slot]} {
    utl::error FLW 7011 "SRAM $name has no slot ($slot) or shares one."
  }
  lassign [dict get $slots $slot] x orientation
  dict unset slots $slot
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  utl::info FLW 7012 "SRAM $name at ($x, $sram_y) $orientation as $slot."
  dict set srams $slot $name
}
if {[dict size $slots] != 0} {
  utl::error FLW 7013 "No SRAM found for [dict keys $slots]."
}

# Each bank's way compare and select goes into its channel: the cells that
# the bank's read data reaches and the other bank's does not, which stops
# at the bank select
set halo 2.0
set channel_bottom $sram_y
set channel_top [expr {$sram_y + $sram_height}]
set channels [dict create \
  0 [list [expr {$core_left + $sram_width + $halo}] [expr {$core_left + $sram_width + $channel - $halo}]] \
  1 [list [expr {$core_right - $sram_width - $channel + $halo}] [expr {$core_right - $sram_width - $halo}]]]
foreach bank {0 1} {
  set cone($bank) {}
  foreach role {tag data} {
    set sram [get_cells [dict get $srams $role$bank]]
    foreach cell [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -only_cells -flat] {
      lappend cone($bank) [[sta::sta_to_db_inst $cell] getName]
    }
  }
  set cone($bank) [lsort -unique $cone($bank)]
}
foreach bank {0 1} {
  set other [expr {1 - $bank}]
  lassign [dict get $channels $bank] x0 x1
  set region [odb::dbRegion_create $block compare$bank]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($channel_top * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region compare$bank]
  set count 0
  foreach name $cone($bank) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK" || $name in $cone($other)} {
      continue
    }
    $group addInst $inst
    incr count
  }
  utl::info FLW 7014 [format "Bank %d compare: %d cells fenced into x %.2f to %.2f um." $bank $count $x0 $x1]
}
