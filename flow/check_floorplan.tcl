# Floorplan and scan check of a placed database against the plan and the flow's settings.
# Run through ORFS ("make run"), which gives the block's settings as the environment.

set block_name $::env(DESIGN_NAME)
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0
proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}
proc pass { message } {
  puts "ok   $message"
}
proc um { value } {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# Targets of the plan for each level
set stage [string index [file tail $::env(CHECK_ODB)] 0]
if {$block_name eq "atu_slice"} {
  set macro_master fakeram_256x128
  # 54% of the finished slice. Before the clock tree, hold buffers and
  # routing repair the cells are about 10% smaller, which is 3 points here.
  set utilization_band [expr {$stage >= 4 ? {53.0 55.0} : {50.0 55.0}}]
  set top_layer M5
  set supply_layers {M1 M2 M3 M4 M5}
  set chain_count 4
} else {
  set macro_master atu_slice
  set utilization_band {}
  set top_layer M7
  set supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set chain_count 16
}
set halo_um $::env(MACRO_ROWS_HALO_X)

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization: standard cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $utilization_band] == 0} {
  pass [format "utilization %.1f%% (no target at this level)" $utilization]
} elseif {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
  fail [format "utilization %.1f%% is outside %s%%" $utilization $utilization_band]
} else {
  pass [format "utilization %.1f%% within %s%%" $utilization $utilization_band]
}

# Macro placement and orientation
set before $failures
set core_top [$core yMax]
if {$block_name eq "atu_slice"} {
  # Two pairs along the north edge: in each pair the west macro is MY and the
  # east one R0, so their pin edges face each other, and tag faces data
  set by_x {}
  foreach inst $macros {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $by_x] {
    lappend order [lindex $entry 1]
  }
  set expected {MY R0 MY R0}
  if {[llength $order] != 4} {
    fail "the slice has [llength $order] SRAMs, not 4"
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set orient [$inst getOrient]
    if {$orient ne [lindex $expected $index]} {
      fail "SRAM [$inst getName] is $orient, the plan has [lindex $expected $index] in place [expr {$index + 1}] from the west"
    }
    set gap [um [expr {$core_top - [[$inst getBBox] yMax]}]]
    if {$gap > 0.5} {
      fail "SRAM [$inst getName] stands [format %.2f $gap] um below the north edge of the core"
    }
  }
  foreach pair {{0 1} {2 3}} {
    set names [list [[lindex $order [lindex $pair 0]] getName] [[lindex $order [lindex $pair 1]] getName]]
    if {[llength [lsearch -all $names *tag*]] != 1} {
      fail "the pair [join $names { and }] is not one tag and one data SRAM"
    }
  }
  if {$failures == $before} {
    pass "[llength $order] SRAMs in two facing pairs along the north edge"
  }
} else {
  set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $die_mid}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "slice [$inst getName] is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, the plan has $expected"
    }
  }
  if {[llength $macros] != 8} {
    fail "the top has [llength $macros] slices, not 8"
  }
  if {$failures == $before} {
    pass "[llength $macros] slices, R0 in the north row and MX in the south row"
  }
}

# Keep-outs: no row, and once cells are legalized no cell, within the halo of a macro
set halo [expr {round($halo_um * $dbu)}]
proc near_macro { box } {
  upvar #0 macros macros halo halo
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return [$macro getName]
    }
  }
  return ""
}
set rows_near 0
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]] ne ""} {
    incr rows_near
  }
}
if {$rows_near > 0} {
  fail "$rows_near rows reach into the $halo_um um keep-out of a macro"
}
set legalized [regexp {^(3_5|3_place|[4-6]_)} [file tail $::env(CHECK_ODB)]]
set intruders {}
if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set macro [near_macro [$inst getBBox]]
    if {$macro ne ""} {
      lappend intruders "[$inst getName] near $macro"
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells inside the $halo_um um keep-out, such as [lindex $intruders 0]"
} elseif {$rows_near == 0} {
  pass "no row[expr {$legalized ? " and no cell" : ""}] within $halo_um um of a macro"
}

# Pin sides
proc pin_side { bterm } {
  upvar #0 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_position { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {$block_name eq "atu_slice"} {
  set pin_rules {{* south 0 1e9}}
} else {
  # Pattern, edge and the band along it (um): the spine, the rows and the centre channel
  set pin_rules {
    {req* west 134.6 184.6} {cpl* west 134.6 184.6} {pt_in* west 184.6 314.2}
    {ch* east 134.6 184.6} {walk_req* east 134.6 184.6} {walk_rsp* east 5.0 134.6}
    {pt_out* east 184.6 314.2} {ring_out* north 300.8 310.8}
    {* south 300.8 310.8}
  }
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach rule $pin_rules {
    lassign $rule pattern edge low high
    if {[string match $pattern $name]} {
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign [pin_position $bterm] x y
  set along [expr {$edge in {south north} ? $x : $y}]
  if {[pin_side $bterm] ne $edge || $along < $low || $along > $high} {
    lappend misplaced "$name at ([format %.2f $x], [format %.2f $y])"
  }
  incr checked
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge or band, such as [join [lrange $misplaced 0 2] {, }]"
} else {
  pass "$checked pins on their edges"
}

# Scan chains, traced from each chain's start through SI and QN, across buffers
proc loads_through_buffers { net } {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found [list {} [$bterm getName]]
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set flops [$inst getName] 0
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"
             && ![string match ICG* $master_name]
             && !([regexp {^D[HL]Lx} $master_name] && [string match scan_lockup* [$inst getName]])} {
    fail "flop [$inst getName] ($master_name) has no scan input"
  }
}

set chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops] + 1} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load inst_name pin_name
      if {$inst_name eq ""} {
        if {$pin_name eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set inst [$block findInst $inst_name]
      if {$pin_name eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm QN] getNet]
        set last $inst_name
        dict incr flops $last
        incr length
      } elseif {$pin_name eq "D" && [string match scan_lockup* $inst_name]} {
        # A lockup latch at a change of clock holds the bit, and is no stage
        set next [[$inst findITerm Q] getNet]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} {
        # Through a slice: its chain leaves on the matching scan_out pin
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (stopped after $length elements)"
  } elseif {[string match *first_stage* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  } else {
    incr chains
  }
}
set unchained 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
if {$unchained > 0 || $twice > 0} {
  fail "$unchained scan flops on no chain and $twice on more than one, of [dict size $flops]"
}
if {$chains == $chain_count && $unchained == 0 && $twice == 0} {
  pass "$chains chains hold all [dict size $flops] scan flops"
}

# Routing layers: the flow's setting and every wire in the database
set before $failures
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan has $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_signal 0
set bad_supply {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
          lappend bad_supply "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_signal
        break
      }
    }
  }
}
if {[llength $bad_supply] > 0} {
  fail "supply wires on layers the plan does not allow: [lindex [lsort -unique $bad_supply] 0]"
}
if {$high_signal > 0} {
  fail "$high_signal signal nets route above $top_layer"
}
if {$failures == $before} {
  pass "signals within $top_layer, supply on [lindex $supply_layers end] at most"
}

if {$failures > 0} {
  puts "check_floorplan: $block_name FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $block_name passed"
