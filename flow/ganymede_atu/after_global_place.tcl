# Sixteen chains: each runs through two chains of its slice (the RTL wires
# that part) and then through a share of the top's own flops to its port
source $::env(PROJECT_FLOW)/lib/scan.tcl

set block [ord::get_db_block]

# The ring domain's flops are kept together at the end of one chain, so the
# chains cross between the clocks once, through a lockup latch
set ring_flops [scan_flops_of_clock ring_clk]
set core_flops {}
foreach inst [scan_flops] {
  if {$inst ni $ring_flops} {
    lappend core_flops $inst
  }
}

# Four shares a column from west to east, for the chains of its north and south slice
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [inst_center $inst] 0] $inst]
}
set by_x {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend by_x [lindex $entry 1]
}
set total [llength $by_x]
for {set share 0} {$share < 16} {incr share} {
  set column [expr {$share / 4}]
  set slice [expr {$share % 4 < 2 ? $column : $column + 4}]
  set chain [expr {2 * $slice + $share % 2}]
  set members [lrange $by_x [expr {$share * $total / 16}] [expr {($share + 1) * $total / 16 - 1}]]
  set members [scan_serpentine $members 4.0]
  if {$chain == 4} {
    lappend members {*}[scan_serpentine $ring_flops 4.0]
  }
  set port "scan_out\[$chain\]"
  scan_connect_chain [[$block findBTerm $port] getNet] $members $port
}

# Lockup latch at the change of clock
scan_lockup_latches {clk ring_clk}

# The fences have placed their groups by now. The detailed placer keeps every
# cell outside a group out of a fence, and the repair buffers that landed in
# the channels would then have no row to go to, so the fences are removed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffers from timing-driven placement have no supply pins connected yet
global_connect
