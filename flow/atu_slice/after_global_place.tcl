# After global placement: four scan chains cut from one path through the
# placed flops, then the fences come off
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
