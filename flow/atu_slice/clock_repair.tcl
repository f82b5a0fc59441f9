# After the tree: SRAMs onto the flops' tree, port budgets against the
# tree's mean arrival, then setup and hold repair

# Long leaf wires
# The order buffer's gated trees have few sinks spread over the whole band,
# so their leaves carry 80 to 90 um of wire, which the router takes mostly
# on M3. Routed, they reached 73 ps of slew at TT against sign-off's 60 ps,
# while placement's estimate read under 50 ps. Clock wires are buffered
# every 30 um before anything else is placed around them.
#
# The buffers that this repair puts on the tree's upper nets, which drive
# only clock buffers, are taken out again. It put BUFx2 and BUFx4f cells
# there between the tree's BUFx24 stages, and on one such net they made the
# 695 registers below it 65 ps later than the rest, which failed sign-off's
# port skew.
set block [ord::get_db_block]
set trunk_nets [dict create]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$loads > 0 && $registers == 0} {
    dict set trunk_nets [$net getName] 1
  }
}
repair_clock_nets -max_wire_length 30

proc repair_origin_net { inst old_insts } {
  set net [[$inst findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $old_insts [$driver getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set trunk_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    continue
  }
  if {[dict exists $trunk_nets [repair_origin_net $inst $old_insts]]} {
    lappend trunk_buffers $inst
  }
}
foreach inst $trunk_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
utl::info FLW 7166 "[llength $trunk_buffers] long-wire buffers taken off [dict size $trunk_nets] upper clock tree nets."

# The repair's own choice on the leaves is as small as BUFx2, and a
# register behind a BUFx3 and a BUFx2 in a row read 66 ps of clock slew at
# TT in sign-off (limit 60). Its buffers on the leaves are at least BUFx6f.
set upsized 0
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    continue
  }
  if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_$vt
    incr upsized
  }
}
utl::info FLW 7170 "$upsized long-wire buffers on clock leaves upsized to BUFx6f."

# Scan chains again, now that the leaves are known
source $::env(PROJECT_FLOW)/lib/scan_restitch.tcl
scan_restitch_by_leaf 4 8.0

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# a branch of the tree early enough that the SRAM clock comes 20 ps before
# its inputs' hold needs it. The inputs need 50 ps of hold in its timing
# view, which would otherwise take delay cells on each of its 552 input
# pins. Branches are ungated tree nets. The delay from branch to SRAM pin is
# measured once on the nearest branch and scaled by distance for the others,
# and the latest branch that meets the target wins.
set block [ord::get_db_block]
source $::env(PROJECT_FLOW)/lib/clock_branches.tcl

proc sram_input_pins { sram } {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_pin_slack { pins property } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated branches with their fast-corner arrival and driver location
set branches {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} {
    continue
  }
  if {![ungated_branch $net]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [[$driver getInst] getLocation] x y
  lappend branches [list $net [get_property $pin arrival_min_rise] $x $y]
}
utl::info FLW 7064 "[llength $branches] ungated clock branches to hang SRAMs on."

set dbu [$block getDefUnits]
# A BUFx4 left the 25 fF SRAM clock pins at 80 ps of slew at SS, the
# slowest clock pins of the slice, so the buffer is a BUFx8.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index 0
set plans {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set sram [$block findInst $name]
  set pins [sram_input_pins $name]

  # Earliest data at the inputs, fast corner
  set data_min 1e9
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival < $data_min} {
        set data_min $arrival
      }
    }
  }
  if {$data_min >= 1e9} {
    utl::error FLW 7062 "No data arrives at the inputs of SRAM $name."
  }
  # 50 ps hold, 10 ps uncertainty and 20 ps to spare, under the 5% late derate
  set target [expr {($data_min - 80) / 1.05}]

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set sram_clock [odb::dbNet_create $block sram_clock_$index]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  [$sram findITerm clk] connect $sram_clock
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] + 3 * $dbu : [$box xMin] - 3 * $dbu}]
  set pin_y [expr {[$box yMax] - $dbu}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index

  set nearest ""
  set nearest_distance 1e18
  foreach branch $branches {
    lassign $branch net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $branch
      set nearest_distance $distance
    }
  }
  [$buffer findITerm A] connect [lindex $nearest 0]
  lappend plans [list $name $buffer $pins $pin_x $pin_y $target $nearest $nearest_distance]
}
estimate_parasitics -placement

foreach plan $plans {
  lassign $plan name buffer pins pin_x pin_y target nearest nearest_distance
  set measured [get_property [get_pins $name/clk] arrival_min_rise]
  set overhead [expr {$measured - [lindex $nearest 1]}]
  # About 15 ps of it is the buffer, the rest grows with the wire
  set per_dbu [expr {max(0.0, $overhead - 15) / max($nearest_distance, $dbu)}]
  set chosen ""
  set chosen_prediction -1e9
  set fallback ""
  set fallback_prediction 1e9
  foreach branch $branches {
    lassign $branch net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set prediction [expr {$arrival + 15 + $per_dbu * $distance}]
    if {$prediction <= $target && $prediction > $chosen_prediction} {
      set chosen $branch
      set chosen_prediction $prediction
    }
    if {$prediction < $fallback_prediction} {
      set fallback $branch
      set fallback_prediction $prediction
    }
  }
  if {$chosen eq ""} {
    set chosen $fallback
    set chosen_prediction $fallback_prediction
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $chosen 0]
  utl::info FLW 7063 [format "SRAM %s: clock wanted by %.1f ps; %s gives %.1f ps by estimate (%.1f ps on the nearest branch %s)." \
    $name $target [[lindex $chosen 0] getName] $chosen_prediction $measured [[lindex $nearest 0] getName]]
}
estimate_parasitics -placement

foreach plan $plans {
  lassign $plan name buffer pins
  utl::info FLW 7061 [format "SRAM %s clocked through %s at %.1f ps: input hold slack %.1f ps, setup slack %.1f ps." \
    $name [$buffer getName] [get_property [get_pins $name/clk] arrival_min_rise] \
    [worst_pin_slack $pins slack_min] [worst_pin_slack $pins slack_max]]
}
global_connect
estimate_parasitics -placement

# The platform's *xp* rule bars the HB delay cells along with its weak
# gates. Hold repair gets them back: most of its work is on the short QN to
# SI hops of the scan chains, where one HB cell does the work of three
# BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
