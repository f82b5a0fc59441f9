# Scan chains stitched again after the clock tree, leaf by leaf
source $::env(PROJECT_FLOW)/lib/scan.tcl

# Drops buffers and inverters whose output no longer reaches anything
proc remove_dangling_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net eq "NULL" || $output_net eq "" || [llength [$output_net getBTerms]] > 0 ||
          [llength [$output_net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Each chain keeps its ports and its share of the flops, but the flops are
# ordered leaf by leaf: the leaves in a serpentine of their centres, the
# flops of a leaf by nearest neighbour from where the last leaf ended. A hop
# between flops of one leaf sees almost no skew and needs no hold buffer.
proc scan_restitch_by_leaf { chains band_um } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set leaf_flops [dict create]
  foreach flop [scan_flops] {
    set net [[$flop findITerm CLK] getNet]
    dict lappend leaf_flops [$net getName] $flop
  }

  # Leaf centres, as stand-ins for the serpentine
  set keyed {}
  set band [expr {int($band_um * $dbu)}]
  dict for {leaf flops} $leaf_flops {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [inst_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }

  set path {}
  set last_x 0
  set last_y 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set remaining [dict get $leaf_flops [lindex $entry 2]]
    while {[llength $remaining] > 0} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [inst_center [lindex $remaining $index]] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend path $flop
      lassign [inst_center $flop] last_x last_y
    }
  }

  set total [llength $path]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $path [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    scan_connect_chain $source $members "scan_out\[$chain\]"
  }
  set removed [remove_dangling_buffers]

  # Hops whose two flops hang on different leaves
  set crossings 0
  set previous ""
  foreach flop $path {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  utl::info FLW 7040 [format "Scan restitched by clock leaf: %d flops on %d leaves, %d hops change leaf, %d stale buffers removed." \
    $total [dict size $leaf_flops] $crossings $removed]
}
