# Utilization and SLVT share of a level's database
# UTIL_ODB names the database. UTIL_TARGET (percent, standard cells and
# SRAMs over the core) is judged only where it is given, within
# UTIL_TOLERANCE points. SLVT_MAX is the share of standard cells, by count.

proc fail { message } {
  puts "UTIL FAIL $message"
  exit 1
}

foreach name {UTIL_ODB SLVT_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(UTIL_ODB)]} {
  fail "no database at $::env(UTIL_ODB)"
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(UTIL_ODB) holds no block"
}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Taps and fillers are physical only and are left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0 || $core_area <= 0} {
  fail "no standard cells or no core in $::env(UTIL_ODB)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "design %s, database %s" [$block getName] [file tail $::env(UTIL_ODB)]]
puts [format "core %.1f um2, standard cells %d (%.1f um2), macros %d (%.1f um2)" \
  $core_area $cells $cell_area $macros $macro_area]
puts [format "utilization %.2f%%, SLVT %d of %d cells (%.2f%%)" $utilization $slvt $cells $slvt_share]

set failed 0
if {$slvt_share > $::env(SLVT_MAX)} {
  puts [format "UTIL FAIL SLVT share %.2f%% above %s%%" $slvt_share $::env(SLVT_MAX)]
  set failed 1
}
if {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne ""} {
  set tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 1.0}]
  if {abs($utilization - $::env(UTIL_TARGET)) > $tolerance} {
    puts [format "UTIL FAIL utilization %.2f%% is not within %s points of %s%%" \
      $utilization $tolerance $::env(UTIL_TARGET)]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "UTIL PASS"
