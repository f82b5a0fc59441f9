# Four chains, cut from one path through the placed flops
source $::env(PROJECT_FLOW)/lib/scan.tcl

set block [ord::get_db_block]
set path [scan_serpentine [scan_flops] 4.0]
set total [llength $path]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $path [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $source
  }
  scan_connect_chain $source $members "scan_out\[$chain\]"
}
