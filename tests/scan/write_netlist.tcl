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

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
