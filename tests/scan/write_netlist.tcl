# Verilog netlist of a placed or routed database, for the scan shift simulation
read_db $::env(SCAN_ODB)

# Taps, fill and decap have no signal pins and no simulation model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# A net that kept a port's name after the port was moved to another net (as
# the top's scan stitching does) is written under the port's name, which
# shorts it to the port in the netlist. Such nets are renamed here first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "[$bterm getName]_inside"
    while {[$block findNet $name] ne "NULL"} {
      append name _
    }
    $net rename $name
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
