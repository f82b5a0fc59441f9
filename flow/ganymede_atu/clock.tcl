# Before the tree: scan_en as a planned tree

# scan_en reaches every flop of the spine and channels and every slice.
# Placement's repair buffered it as it pleased, so it is rebuilt here as a
# planned tree (root at the pin, a branch buffer for each of eight columns in
# each of four bands of loads, leaves of at most 32 loads), which the tree's
# own detailed placement then legalizes. The bands are cut into columns
# because a band alone spans the die's 611 um.
source $::env(PROJECT_FLOW)/lib/fanout_tree.tcl
planned_fanout_tree scan_en 4 32 8

# The pass-through's repeaters and drivers were kept from the buffer removal
# at the start of global placement. From here they are cells like any other,
# since hold repair on a pt_in port finds no load that it can buffer behind a
# kept driver and stops (RSZ-3009).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_pt_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 7074 "Pass-through repeaters and drivers released: $released."

# Clock taps for the registers outside the spine
#
# The pass-through stations stand in the north-row channels and the
# table-line register in the east margin, up to 130 um from the spine. As
# plain sinks they stretch the register tree's box from the spine's 50 um to
# nearly the die's height, and the tree builder then splits it north and
# south first: trunk nodes land in the south row's centre channel, 70 um
# below the spine, and every spine leaf comes back up through them. Each
# such group is hung on a buffer of its own at the spine's edge, so the
# register tree spans the spine alone and the tree builder builds and
# balances each group's tree below its tap.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spine_south -1
set spine_north -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } else {
    set spine_north [expr {$spine_north < 0 ? [$box yMin] : min($spine_north, [$box yMin])}]
  }
}
set remote [dict create]
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $spine_south && $y < $spine_north} {
    continue
  }
  set side [expr {$y >= $spine_north ? "north" : "south"}]
  dict lappend remote "$side [expr {$x / (20 * $dbu)}]" $iterm
}

# Neighbouring 20 um columns on one side form one group
set groups {}
foreach key [lsort -dictionary [dict keys $remote]] {
  lassign $key side column
  set last [lindex $groups end]
  if {[llength $groups] > 0 && [lindex $last 0] eq $side && [lindex $last 1] == $column - 1} {
    set groups [lreplace $groups end end [list $side $column [concat [lindex $last 2] [dict get $remote $key]]]]
  } else {
    lappend groups [list $side $column [dict get $remote $key]]
  }
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_index 0
foreach group $groups {
  lassign $group side column iterms
  set sum_x 0
  foreach iterm $iterms {
    incr sum_x [lindex [[$iterm getInst] getLocation] 0]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$side eq "north" ? $spine_north - 2 * $dbu : $spine_south + $dbu}]
  set tap [odb::dbInst_create $block $tap_master clock_tap_$tap_index]
  set tap_net [odb::dbNet_create $block clock_tap_${tap_index}_net]
  $tap_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect [$block findNet clk]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  utl::info FLW 7075 [format "Clock tap %d: %d registers %s of the spine, at (%.1f, %.1f)." \
    $tap_index [llength $iterms] $side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr tap_index
}
