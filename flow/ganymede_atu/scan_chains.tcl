# Top scan chains: slice chains, then a share of the top's flops, to a port buffer

source $::env(PROJECT_FLOW)/lib/scan.tcl

# Top chain k leaves slice k/2 on its chain 2*(k%2)+1, as the RTL wires it
proc top_chain_source { chain } {
  set block [ord::get_db_block]
  set slice [$block findInst "u_slice_[expr {$chain / 2}]"]
  set pin [$slice findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 7050 "Top scan chain $chain has no net on [$slice getName]/[[$pin getMTerm] getName]."
  }

  # The RTL gives this net the port's name. Once the port has its own buffer
  # the written netlist would read it as a second driver of the port.
  if {[string match scan_out* [$net getName]]} {
    $net rename "scan_chain_${chain}_slice_out"
  }
  return $net
}

# One buffer per scan output, beside the port, fed by the chain's last flop
proc top_port_buffer { chain } {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set name "scan_out_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    return $buffer
  }

  set term [$block findBTerm $port]
  set old_net [$term getNet]
  $term disconnect
  set port_net [$block findNet "scan_out_port_$chain"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  }
  $term connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm Y] connect $port_net
  if {$old_net ne "NULL"} {
    [$buffer findITerm A] connect $old_net
  }

  # Inside the core, at the pin's x, one row up from the edge
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {[$box yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - 540}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Orders flops into one west-to-east path in vertical bands, serpentine in y.
# With leaves, the leaf centres are ordered so and each leaf's flops follow
# each other by nearest neighbour, so that a hop rarely changes leaf.
proc top_scan_path { flops band_um by_leaf } {
  set block [ord::get_db_block]
  set band [expr {int($band_um * [$block getDefUnits])}]
  set groups [dict create]
  foreach flop $flops {
    set key [expr {$by_leaf ? [[[$flop findITerm CLK] getNet] getName] : [$flop getName]}]
    dict lappend groups $key $flop
  }

  set keyed {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [inst_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $key]
  }

  set path {}
  set last_x 0
  set last_y 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set remaining [dict get $groups [lindex $entry 2]]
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
  return $path
}

# Each side of the ring domain's part of chain 4 is a lockup latch. A
# synchronizer's first stage that feeds one feeds it as well as its second
# stage, which sign-off's crossing check fails (top-repair-1, on
# u_ring_reset_sync.first_stage), so the last flop that is not a first stage
# moves to the end of the part before each latch.
proc scan_end_off_first_stage { flops } {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 7171 "A part of scan chain 4 holds only synchronizer first stages."
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Sixteen shares of the top's core flops, four to a column of slices from
# west to east, two for the north slice's chains and two for the south's.
# The ring domain's flops sit in the middle of chain 4, which runs through
# the middle of the spine where the ring node is, so that every chain begins
# and ends on clk flops and changes clock only through lockup latches.
proc top_scan_stitch { by_leaf } {
  set block [ord::get_db_block]

  # Lockup latches of an earlier stitch go; new ones follow the new order
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set q_net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q_net ne "NULL"} {
        odb::dbNet_destroy $q_net
      }
    }
  }

  set ring_flops [scan_flops_of_clock ring_clk]
  set core_flops {}
  foreach inst [scan_flops] {
    if {$inst ni $ring_flops} {
      lappend core_flops $inst
    }
  }
  set path [top_scan_path $core_flops 8.0 $by_leaf]
  set ring_path [top_scan_path $ring_flops 8.0 $by_leaf]

  set ring_path [scan_end_off_first_stage $ring_path]

  set total [llength $path]
  for {set share 0} {$share < 16} {incr share} {
    set column [expr {$share / 4}]
    set slice [expr {$share % 4 < 2 ? $column : $column + 4}]
    set chain [expr {2 * $slice + $share % 2}]
    set members [lrange $path [expr {$share * $total / 16}] [expr {($share + 1) * $total / 16 - 1}]]
    if {$chain == 4} {
      set half [expr {[llength $members] / 2}]
      set first [scan_end_off_first_stage [lrange $members 0 [expr {$half - 1}]]]
      set members [concat $first $ring_path [lrange $members $half end]]
    }

    set buffer [top_port_buffer $chain]
    set source [top_chain_source $chain]
    set previous $source
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set input [$buffer findITerm A]
    set old_input [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old_input ne "NULL" && $old_input ne $source && [llength [$old_input getITerms]] == 0 &&
        [llength [$old_input getBTerms]] == 0} {
      odb::dbNet_destroy $old_input
    }
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      utl::error FLW 7051 "Top scan chain $chain ends on a synchronizer's first stage."
    }
    utl::info FLW 7052 "Top scan chain $chain: [llength $members] top flops, [[lindex $members 0] getName] to [[lindex $members end] getName]."
  }

  scan_lockup_latches {clk ring_clk}
}
