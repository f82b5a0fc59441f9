# Pin map of a hardened level: each pin's layer, centre and edge, as CSV

foreach name {PIN_MAP_ODB PIN_MAP_OUT} {
  if {![info exists ::env($name)]} {
    puts "PIN-MAP FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

set out [open $::env(PIN_MAP_OUT) w]
puts $out "pin,direction,layer,x_um,y_um,edge"
set count 0
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      puts $out [format "%s,%s,%s,%.3f,%.3f,%s" [$term getName] [string tolower [$term getIoType]] \
        [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $edge]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  puts "PIN-MAP FAIL: no signal pin in $::env(PIN_MAP_ODB)"
  exit 1
}
puts "Pin map: $count pins written to $::env(PIN_MAP_OUT)"
