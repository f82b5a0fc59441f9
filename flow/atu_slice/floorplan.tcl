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
}
if {[dict size $slots] != 0} {
  utl::error FLW 7013 "No SRAM found for [dict keys $slots]."
}
