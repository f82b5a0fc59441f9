# CI gate on a globally placed block: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
set block [ord::get_db_block]
set failures 0
proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

# The project's SDC as committed, not the flow's rewritten copy, read with
# its warnings captured: a name that matches nothing is one
set capture $::env(LOG_DIR)/ci_constraints.txt
sta::redirect_file_begin $capture
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
check_setup
sta::redirect_file_end
set file [open $capture]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[string match *WARNING* $line] || [string match Warning:* $line] || [string match *ERROR* $line]} {
    fail "constraints: $line"
  }
}

# Macros: placed and fixed inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on its net, and each net's grid connected
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail "[llength $unconnected] supply pins unconnected, such as [lindex $unconnected 0]"
}
# Cells are not on their rows before detailed placement, so only the grid itself is traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

puts "ci_checks: $::env(DESIGN_NAME) [expr {$failures ? "FAILED ($failures)" : "passed"}] on $::env(CI_STAGE) ([llength $macros] macros)"
if {$failures > 0} {
  exit 1
}
