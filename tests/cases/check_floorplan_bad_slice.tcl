# A slice floorplan that breaks each rule of the floorplan check once, applied to the placed slice

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bank 0's tag SRAM turned to R0, so its pins face the core edge instead of its data SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *bank*0*tag* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set tag_box [$inst getBBox]
  }
}

# clk on the north edge
place_pin -pin_name clk -layer M5 -location {70.0 129.6} -pin_size {0.024 0.192} -force_to_die_boundary

# A flop moved against the SRAM
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$tag_box xMax] + $dbu / 2}] [expr {[$tag_box yMin] + 10 * $dbu}]
    break
  }
}

# One chain cut in the middle: the SI of a flop that follows another flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

# A signal route above M5 is not in the database before routing, so the
# setting is broken instead
set ::env(MAX_ROUTING_LAYER) M6
