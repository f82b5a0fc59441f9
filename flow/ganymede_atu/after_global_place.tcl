# Sixteen chains: each runs through two chains of its slice (the RTL wires
# that part) and then through a share of the top's own flops to its port
source $::env(PROJECT_FLOW)/ganymede_atu/scan_chains.tcl

set block [ord::get_db_block]
top_scan_stitch 0

# Reset synchronizers in the middle of the spine, beside the ring node and
# the clock tree's trunk. The placer pulled them to the reset pins on the
# south edge, 140 um below the nearest leaf of the tree.
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set middle_x [expr {[[$block getDieArea] xMax] / 2}]
set offset 0
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]] || [string match u_ring_reset_sync.* [$inst getName]]} {
    $inst setLocation [expr {$middle_x + $offset}] $spine_y
    incr offset 1000
    utl::info FLW 7053 "Reset synchronizer [$inst getName] moved to the middle of the spine."
  }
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
