# Port registers far from the mean clock arrival of all registers on clk are
# re-clocked, a group at a time, from a buffer of their own on the ungated
# leaf that brings them nearest the mean. A gated register moves with its
# clock gate, so the gate is re-clocked instead. Only leaves are used, since
# a buffer on a trunk net slows every leaf below it. Sourced after the tree
# by either level's clock stage, with block, dbu and port_registers set and
# clock_branches.tcl and port_registers.tcl loaded.
proc clock_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
# Sign-off and the port budgets count from the mean of every register on
# clk, not of the port registers alone. On the rebuilt top's tree the port
# registers' own mean stood 21.5 ps after it, so groups steered to that one
# came out late.
set sum 0.0
set count 0
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]

# Outliers by more than 40 ps, against the 62.5 ps limit, grouped by what
# is moved: the register itself on an ungated leaf, or its clock gate
set anchors [dict create]
set outliers [dict create]
dict for {name inst} $port_registers {
  set arrival [clock_arrival $inst]
  if {abs($arrival - $mean) <= 40.0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set anchor $inst
  while {![ungated_branch $net]} {
    if {[$net getFirstOutput] eq "NULL"} {
      utl::warn FLW 7059 "Clock net [$net getName] of port register [$inst getName] has no driver cell."
      set anchor ""
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set anchor $driver
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if {$anchor eq ""} {
    continue
  }
  set key [expr {$anchor eq $inst ? [[[$inst findITerm CLK] getNet] getName] : [$anchor getName]}]
  if {![dict exists $anchors $key] || $anchor ni [dict get $anchors $key]} {
    dict lappend anchors $key $anchor
  }
  if {$anchor eq $inst} {
    dict lappend outliers $key $inst
  }
}

# A clock gate moves every port register below it, so all of them are judged
dict for {key members} $anchors {
  set anchor [lindex $members 0]
  if {![string match ICG* [[$anchor getMaster] getName]]} {
    continue
  }
  foreach inst [port_registers_below $anchor $port_registers] {
    dict lappend outliers $key $inst
  }
  if {![dict exists $outliers $key]} {
    dict set outliers $key {}
  }
}
utl::info FLW 7055 [format "Port registers: %d, mean clock arrival of %d registers %.1f ps at SS, %d groups more than 40 ps off." \
  [dict size $port_registers] $count $mean [dict size $anchors]]

set branches {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || ![regexp {^(clkbuf_leaf|delaybuf)} [[$driver getInst] getName]]} {
    continue
  }
  if {[ungated_branch $net] && [clock_root $net] eq "clk"} {
    lassign [[$driver getInst] getLocation] x y
    lappend branches [list $net [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] $x $y]
  }
}

proc group_error { insts mean } {
  set worst 0.0
  foreach inst $insts {
    set worst [expr {max($worst, abs([clock_arrival $inst] - $mean))}]
  }
  return $worst
}

# Every group gets a buffer at its centre on the nearest branch, and all are
# measured together. The delay from any other branch is predicted from that
# by its arrival and distance, and the three best predictions are measured
# in turn, all groups at once, since each estimate takes the whole block.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set middle_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^port_clock_(buffer|delay)_(\d+)$} [$inst getName] -> kind number]} {
    set index [expr {max($index, $number + 1)}]
  }
}
set plans [dict create]
set feed_reach [expr {80 * $dbu}]
dict for {key members} $anchors {
  set original_error [group_error [dict get $outliers $key] $mean]
  set original_net [[clock_input [lindex $members 0]] getNet]
  set sum_x 0
  set sum_y 0
  foreach anchor $members {
    lassign [inst_center $anchor] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set size [llength [dict get $outliers $key]]
  set master [expr {$size > 12 ? $strong_master : ($size > 4 ? $middle_master : $buffer_master)}]
  set buffer [odb::dbInst_create $block $master port_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block port_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach anchor $members {
    set pin [clock_input $anchor]
    $pin disconnect
    $pin connect $clock_net
  }
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED
  incr index

  set candidates {}
  foreach branch $branches {
    lassign $branch net arrival x y
    lappend candidates [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $branch]
  }
  set candidates [lsort -integer -index 0 $candidates]
  # Feeds within reach only, the nearest always. An unbuffered feed of
  # 330 to 370 um gave the new buffer's input 0.66 to 0.98 ns of slew.
  set near [lrange $candidates 0 0]
  foreach candidate [lrange $candidates 1 end] {
    if {[lindex $candidate 0] <= $feed_reach} {
      lappend near $candidate
    }
  }
  set candidates $near
  [$buffer findITerm A] connect [lindex [lindex $candidates 0] 1 0]
  dict set plans $key [list $buffer $clock_net $original_net $original_error $candidates {} "" $original_error]
}
estimate_parasitics -placement

dict for {key plan} $plans {
  lassign $plan buffer clock_net original_net original_error candidates
  lassign [lindex $candidates 0] nearest_distance nearest
  set latest -1e9
  set earliest 1e9
  foreach inst [dict get $outliers $key] {
    set latest [expr {max($latest, [clock_arrival $inst])}]
    set earliest [expr {min($earliest, [clock_arrival $inst])}]
  }
  set overhead [expr {$latest - [lindex $nearest 1]}]
  set per_dbu [expr {max(0.0, $overhead - 30.0) / max($nearest_distance, $dbu)}]
  set predictions {}
  foreach candidate $candidates {
    lassign $candidate distance branch
    set shift [expr {[lindex $branch 1] - [lindex $nearest 1] + $per_dbu * ($distance - $nearest_distance)}]
    lappend predictions [list [expr {max(abs($latest + $shift - $mean), abs($earliest + $shift - $mean))}] $branch]
  }
  set choices {}
  foreach prediction [lrange [lsort -real -index 0 $predictions] 0 2] {
    lappend choices [lindex $prediction 1]
  }
  dict set plans $key [lreplace $plan 5 5 $choices]
}

# A group with fewer feeds in reach than attempts stays on its first
for {set attempt 0} {$attempt < 3} {incr attempt} {
  dict for {key plan} $plans {
    lassign $plan buffer clock_net original_net original_error candidates choices
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [lindex $choices [expr {min($attempt, [llength $choices] - 1)}]] 0]
  }
  estimate_parasitics -placement
  dict for {key plan} $plans {
    lassign $plan buffer clock_net original_net original_error candidates choices best best_error
    if {$attempt >= [llength $choices]} {
      continue
    }
    set error [group_error [dict get $outliers $key] $mean]
    if {$error < $best_error - 5.0} {
      dict set plans $key [lreplace $plan 6 7 [lindex $choices $attempt] $error]
    }
  }
}

# A group that no branch brought nearer hangs on its own net behind its
# buffer, which is then judged with the delay below
dict for {key plan} $plans {
  lassign $plan buffer clock_net original_net original_error candidates choices best best_error
  if {$best eq ""} {
    set best [list $original_net]
    dict set plans $key [lreplace $plan 6 7 $best 1e9]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
}
estimate_parasitics -placement
dict for {key plan} $plans {
  if {[lindex $plan 7] >= 1e9} {
    dict set plans $key [lreplace $plan 7 7 [group_error [dict get $outliers $key] $mean]]
  }
}

# Groups still early on their best branch take one or two more buffers in
# front of their own, for delay
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set round 0} {$round < 2} {incr round} {
  set extended {}
  dict for {key plan} $plans {
    lassign $plan buffer clock_net original_net original_error candidates choices best best_error
    set insts [dict get $outliers $key]
    if {$best_error <= 30.0} {
      continue
    }
    set latest -1e9
    foreach inst $insts {
      set latest [expr {max($latest, [clock_arrival $inst])}]
    }
    if {$latest >= $mean} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master port_clock_delay_${index}]
    set delay_net [odb::dbNet_create $block port_clock_delay_net_${index}]
    incr index
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend extended [list $key $delay $delay_net $feed]
  }
  if {[llength $extended] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach entry $extended {
    lassign $entry key delay delay_net feed
    set plan [dict get $plans $key]
    lassign $plan buffer clock_net original_net original_error candidates choices best best_error
    set error [group_error [dict get $outliers $key] $mean]
    if {$error < $best_error - 5.0} {
      dict set plans $key [lreplace $plan 7 7 $error]
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
}

set moved 0
dict for {key plan} $plans {
  lassign $plan buffer clock_net original_net original_error candidates choices best best_error
  set members [dict get $anchors $key]
  if {$best_error >= $original_error - 5.0} {
    foreach anchor $members {
      set pin [clock_input $anchor]
      $pin disconnect
      $pin connect $original_net
    }
    set feed [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $clock_net
    while {$feed ne "NULL" && [string match port_clock_delay_net_* [$feed getName]]} {
      set delay [[$feed getFirstOutput] getInst]
      set next [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed
      set feed $next
    }
    utl::info FLW 7057 [format "Port clock group %s (%d cells) left on the tree: %.1f ps off the mean, no branch nearer." \
      $key [llength $members] $original_error]
    continue
  }
  incr moved
  utl::info FLW 7056 [format "Port clock group %s (%d cells) re-clocked from %s: %.1f ps off the mean by estimate, was %.1f." \
    $key [llength $members] [[lindex $best 0] getName] $best_error $original_error]
}
utl::info FLW 7058 "Port clock groups re-clocked: $moved of [dict size $anchors]."
