# Port clock repair on the routed top, on its extracted parasitics
#
# The tree step judges the port registers' clock arrivals on placement
# estimates, and once routed some of them fall outside sign-off's 62.5 ps of
# the mean. Here each group of port registers more than the threshold
# off the mean, measured on the loaded parasitics, is moved as a whole:
#   its clock gate, or up to eight registers of an ungated leaf, go to
#   another buffered clock net of the same gate or port that passes within
#   25 um of every pin that moves, early or late;
#   an early group may instead get a chain of BUFx2 in front of its clock
#   gate, or between its leaf net and the registers;
#   a leaf whose registers are all in the group may have its buffer's input,
#   and a gate its clock input, moved to another buffered clock net of the
#   same gate or port that passes within 80 um of the cell.
# Each move is predicted from the measured arrivals (the other net's arrival
# at its pin nearest the moved pins against the moved pins' own, or 20 ps a
# BUFx2) and taken only where it brings the group's worst register at least
# 5 ps nearer the mean. The other net's buffer output is not used for the
# prediction, since a pin at the far end of the net arrives much later. The
# next round's extraction measures the moves, and repeats the step.
# An early group whose registers miss setup by the flow's margin moves from
# 20 ps off the mean, since such a group can miss setup while under the
# thresholds of both rounds.
# Moves one or two levels up the tree, to the net above a leaf buffer, are
# not made. Groups moved there come out far later than predicted, and
# registers hung on a trunk read several hundred ps of clock slew.
# The registers' latencies and their mean are the SDC helper's (the mean of
# all registers on clk at SS, each midway between early and late, as the
# port budgets count them), which the tree step takes too by latest
# arrival. Port registers are found through up to 60 cells, as sign-off
# finds them, where the tree step's walk stops at 6.
# Needs clock_branches.tcl, port_registers.tcl and the SDC helper.

proc eco_pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Register name to its clk latency at one corner in ps, midway between early
# and late
proc eco_register_latencies { corner } {
  set latencies [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set name [get_full_name $pin]
    dict set latencies [string range $name 0 [expr {[string last / $name] - 1}]] \
      [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $latencies
}

# Worst distance from the mean of a group's registers moved by shift at SS.
# Where the group's offsets at FF are set, each register's move is taken
# at FF as its move at SS scaled by the ratio of the two means, and the
# worst at either corner counts: sign-off holds port skew at every corner,
# and make-signoff-6's trial round 4 left 42 registers over at FF alone.
set ::eco_group_base {}
set ::eco_group_fast {}
set ::eco_fast_ratio 1.0
proc eco_group_error { arrivals shift mean } {
  set worst 0.0
  set index 0
  set both [expr {[llength $::eco_group_fast] == [llength $arrivals]}]
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival + $shift - $mean))}]
    if {$both} {
      set moved [expr {$arrival + $shift - [lindex $::eco_group_base $index]}]
      set worst [expr {max($worst, abs([lindex $::eco_group_fast $index] + $::eco_fast_ratio * $moved))}]
    }
    incr index
  }
  return $worst
}

# Buffered clock nets: {net arrival_at_driver_output source {x y ...}},
# with the location of every cell on the net. A pin that joins a net is
# routed to the net's nearest wire, so its distance to the net is its
# distance to the nearest of these cells. Nets that clock a slice are left
# out, so that no move changes the slices' clock arrival.
proc eco_clock_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set points {}
    set macro 0
    foreach iterm [$net getITerms] {
      lappend points {*}[[$iterm getInst] getLocation]
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro 1
      }
    }
    if {$macro} {
      continue
    }
    lappend nets [list $net [eco_pin_arrival [$inst getName]/[[$driver getMTerm] getName]] [clock_root $net 1] $points]
  }
  return $nets
}

# Arrival (ps, flow's view) at the pin of net nearest x y, the driver left
# out; empty where that pin's slew is over the limit below, since pins added
# to a net already that slow arrive later than it does
set ::eco_join_slew_limit 45.0
proc eco_nearest_pin_arrival { net x y } {
  set nearest 1e18
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$pin eq "" || [get_property [get_pins $pin] slew_max] > $::eco_join_slew_limit} {
    return ""
  }
  return [eco_pin_arrival $pin]
}

# Worst setup slack (ps, flow's view) at a register's data pins
proc eco_register_setup_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne "D" && $name ne "SI"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# An early group moves from this far off the mean where its registers miss
# the setup margin (ps)
set ::eco_setup_early_threshold 20.0
set ::eco_setup_margin 10.0

proc eco_net_distance { points x y } {
  set nearest 1e18
  foreach {px py} $points {
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

# A pin joins another clock net only within this distance of it
set ::eco_clock_reach 25.0
# A leaf buffer's input, one pin, may join a net up to this far (um), and
# its prediction adds this delay a micron of the new branch (ps/um)
set ::eco_feed_reach 80.0
set ::eco_feed_wire_delay 0.4

# A chain of count buffers from feed, whose last output is returned as a new
# clock net: BUFx2, and a BUFx4 last where it drives more than four pins. The
# cells stand at x y.
# A cell name not yet taken in the block, with its net name NAME_net free
# too; a round run again on its own result finds its earlier names taken
proc eco_free_name { name } {
  set block [ord::get_db_block]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    append name _
  }
  return $name
}

proc eco_delay_chain { feed count x y tag loads } {
  set block [ord::get_db_block]
  set net $feed
  for {set i 0} {$i < $count} {incr i} {
    set strong [expr {$i == $count - 1 && $loads > 4}]
    set master [[ord::get_db] findMaster [expr {$strong ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set name [eco_free_name eco_port_clock_${tag}_$i]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $out
  }
  return $net
}

# Whether a net drives only clock buffers and gates (not a leaf): a leaf
# buffer fed from another leaf would put a buffer stage in series
proc eco_feeds_only_buffers { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|CKBUF|ICG)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Whether a leaf net's sinks are all among members, apart from the tree's
# load cells (clkload*); a net that feeds another buffer is no leaf
proc eco_whole_leaf { leaf members } {
  set names [dict create]
  foreach inst $members {
    dict set names [$inst getName] 1
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![dict exists $names $name] && ![string match clkload* $name]} {
      return 0
    }
  }
  return 1
}

# Returns the number of groups moved; with dry_run only reports
proc eco_port_clocks { round threshold dry_run } {
  set block [ord::get_db_block]
  # Arrivals are read from a timed graph; a query before the first update
  # crashes OpenSTA
  report_worst_slack -max -digits 1
  set registers [top_port_registers 60]
  set latencies [eco_register_latencies slow]
  set fast_latencies [eco_register_latencies fast]
  set mean [mean_clock_arrival clk slow]
  set fast_mean [mean_clock_arrival clk fast]
  set ::eco_fast_ratio [expr {$fast_mean / $mean}]
  set fast_offsets [dict create]
  set arrivals [dict create]
  # The database escapes brackets in names, the timer does not
  set timed [dict create]
  dict for {name inst} $registers {
    set plain [string map {\\ {}} $name]
    if {[dict exists $latencies $plain] && [dict exists $fast_latencies $plain]} {
      dict set arrivals $name [dict get $latencies $plain]
      dict set fast_offsets $name [expr {[dict get $fast_latencies $plain] - $fast_mean}]
      dict set timed $name $inst
    } else {
      utl::warn FLW 7100 "Port register $name has no clk latency; left out."
    }
  }
  set registers $timed

  # Groups: a clock gate with every port register below it, or the late or
  # the early registers of one ungated leaf
  set groups [dict create]
  dict for {name inst} $registers {
    set arrival [dict get $arrivals $name]
    if {abs($arrival - $mean) <= $threshold && abs([dict get $fast_offsets $name]) <= $threshold
        && !($arrival < $mean - $::eco_setup_early_threshold
             && [eco_register_setup_slack $inst] < $::eco_setup_margin)} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    while {![ungated_branch $net]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver [$driver getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
        break
      }
      set net [[clock_input $driver] getNet]
    }
    if {$gate ne ""} {
      if {![dict exists $groups [$gate getName]]} {
        dict set groups [$gate getName] [list gate $gate [port_registers_below $gate $registers]]
      }
    } elseif {[ungated_branch $net]} {
      set leaf [[$inst findITerm CLK] getNet]
      set key "[$leaf getName] [expr {$arrival > $mean ? "late" : "early"}]"
      if {![dict exists $groups $key]} {
        dict set groups $key [list leaf $leaf {}]
      }
      set entry [dict get $groups $key]
      dict set groups $key [list leaf $leaf [concat [lindex $entry 2] [list $inst]]]
    } else {
      utl::warn FLW 7095 "Port register $name: its clock has no driver cell above a gate; left."
    }
  }
  utl::info FLW 7096 [format "ECO round %d: %d port registers, mean clock latency %.1f ps at SS and %.1f at FF, %d groups more than %.0f ps off." \
    $round [dict size $registers] $mean $fast_mean [dict size $groups] $threshold]

  set buffer_delay 20.0
  set moved 0
  set index 0
  set clock_nets [eco_clock_nets]
  set taken [dict create]
  set reach [expr {$::eco_clock_reach * [$block getDefUnits]}]
  dict for {key group} $groups {
    lassign $group kind anchor members
    set member_arrivals {}
    set ::eco_group_fast {}
    foreach inst $members {
      lappend member_arrivals [dict get $arrivals [$inst getName]]
      lappend ::eco_group_fast [dict get $fast_offsets [$inst getName]]
    }
    set ::eco_group_base $member_arrivals
    if {[llength $member_arrivals] == 0} {
      continue
    }
    set error [eco_group_error $member_arrivals 0.0 $mean]
    set late 0.0
    foreach arrival $member_arrivals {
      set late [expr {$late + $arrival - $mean}]
    }
    set late [expr {$late > 0}]
    # The clock pins that move and the net that feeds them now
    if {$kind eq "gate"} {
      set pins [list [$anchor findITerm CLK]]
      set reference [eco_pin_arrival [$anchor getName]/CLK]
      lassign [$anchor getLocation] x y
    } else {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lappend pins [$inst findITerm CLK]
        lassign [$inst getLocation] ix iy
        incr sum_x $ix
        incr sum_y $iy
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set reference [eco_pin_arrival [[lindex $members 0] getName]/CLK]
    }
    set feed [[lindex $pins 0] getNet]
    set best_error $error
    set best ""
    # Another buffered clock net below the same gate or port within reach
    # of the pins that move, predicted by its arrival at the pin nearest
    # each moved pin against that pin's own arrival
    # Only a gate or a few registers move so, and a net takes at most 8 new
    # pins in a round, since a net that takes a whole leaf's load arrives
    # later than its buffer's output says
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver ne "NULL" && [llength $pins] <= 8} {
      set source [clock_root $feed 1]
      set own_arrivals {}
      foreach pin $pins {
        lappend own_arrivals [eco_pin_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      }
      foreach candidate $clock_nets {
        lassign $candidate net arrival other_source points
        if {$net eq $feed || $other_source ne $source
            || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] + [llength $pins] > 8)} {
          continue
        }
        set far 0
        foreach pin $pins {
          lassign [[$pin getInst] getLocation] px py
          if {[eco_net_distance $points $px $py] > $reach} {
            set far 1
            break
          }
        }
        if {$far} {
          continue
        }
        # A gate shifts all its registers by its own pin's change; each
        # register of a leaf group by its own
        set shifted {}
        if {$kind eq "gate"} {
          set target [eco_nearest_pin_arrival $net $x $y]
          if {$target eq ""} {
            continue
          }
          set shift [expr {$target - [lindex $own_arrivals 0]}]
          foreach arrival $member_arrivals {
            lappend shifted [expr {$arrival + $shift}]
          }
        } else {
          set missing 0
          foreach pin $pins arrival $member_arrivals own $own_arrivals {
            lassign [[$pin getInst] getLocation] px py
            set target [eco_nearest_pin_arrival $net $px $py]
            if {$target eq ""} {
              set missing 1
              break
            }
            lappend shifted [expr {$arrival + $target - $own}]
          }
          if {$missing} {
            continue
          }
        }
        set predicted [eco_group_error $shifted 0.0 $mean]
        if {$predicted < $best_error - 5.0} {
          set best_error $predicted
          set best [list near $net]
        }
      }
    }
    # A leaf whose registers are all in the group: its buffer's input moves
    # to another buffered net of the same gate or port within 80 um of the
    # buffer, predicted by that net's arrival at its pin nearest the buffer
    # and the new wire against the buffer input's own. This serves a leaf
    # whose buffer hangs far from a repair buffer on a long clock wire, so
    # that all of its registers arrive late.
    # A clock gate's input is one pin too, and moves the same way.
    set leaf_buffer ""
    if {$kind eq "leaf" && [eco_whole_leaf $anchor $members]} {
      set leaf_buffer [[$anchor getFirstOutput] getInst]
    } elseif {$kind eq "gate"} {
      set leaf_buffer $anchor
    }
    if {$leaf_buffer ne ""} {
      set buffer_input [clock_input $leaf_buffer]
      if {[regexp {^(BUF|ICG)} [[$leaf_buffer getMaster] getName]] && $buffer_input ne ""} {
        set input_net [$buffer_input getNet]
        set input_arrival [eco_pin_arrival "[$leaf_buffer getName]/[[$buffer_input getMTerm] getName]"]
        set source [clock_root $input_net 1]
        lassign [$leaf_buffer getLocation] bx by
        set feed_reach [expr {$::eco_feed_reach * [$block getDefUnits]}]
        foreach candidate $clock_nets {
          lassign $candidate net arrival other_source points
          set distance [eco_net_distance $points $bx $by]
          if {$net eq $input_net || $net eq $anchor || $other_source ne $source
              || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] + 1 > 8)
              || [$net getName] in $::eco_touched_nets
              || $distance > $feed_reach || ![eco_feeds_only_buffers $net]} {
            continue
          }
          set target [eco_nearest_pin_arrival $net $bx $by]
          if {$target eq ""} {
            continue
          }
          # The new branch's own wire
          set target [expr {$target + $::eco_feed_wire_delay * $distance / double([$block getDefUnits])}]
          set predicted [eco_group_error $member_arrivals [expr {$target - $input_arrival}] $mean]
          if {$predicted < $best_error - 5.0} {
            set best_error $predicted
            set best [list feed $net $leaf_buffer]
          }
        }
      }
    }
    if {!$late} {
      for {set count 1} {$count <= 4} {incr count} {
        set predicted [eco_group_error $member_arrivals [expr {$count * $buffer_delay}] $mean]
        if {$predicted < $best_error - 5.0} {
          set best_error $predicted
          set best [list delay $count]
        }
      }
    }
    if {$best eq ""} {
      utl::info FLW 7097 [format "ECO round %d: port clock group %s (%d registers) left: %.1f ps off the mean, no move nearer." \
        $round $key [llength $members] $error]
      continue
    }
    set how [expr {[lindex $best 0] in {near feed} ? "[lindex $best 0] [[lindex $best 1] getName]" : $best}]
    utl::info FLW 7098 [format "ECO round %d: port clock group %s (%d registers): %s, %.1f ps off the mean, %.1f predicted." \
      $round $key [llength $members] $how $error $best_error]
    incr moved
    if {[lindex $best 0] eq "near"} {
      dict incr taken [[lindex $best 1] getName] [llength $pins]
    } elseif {[lindex $best 0] eq "feed"} {
      dict incr taken [[lindex $best 1] getName] 1
    }
    if {$dry_run} {
      continue
    }
    set tag ${round}_$index
    incr index
    if {[lindex $best 0] eq "feed"} {
      lassign $best - target leaf_buffer
      set buffer_input [clock_input $leaf_buffer]
      lappend ::eco_touched_nets [[$buffer_input getNet] getName] [$target getName]
      $buffer_input disconnect
      $buffer_input connect $target
      continue
    }
    if {[lindex $best 0] eq "near"} {
      set target [lindex $best 1]
    } else {
      set target [eco_delay_chain $feed [lindex $best 1] $x $y $tag [llength $pins]]
    }
    # The nets whose pins change lose their wires in the round's route
    lappend ::eco_touched_nets [$feed getName] [$target getName]
    foreach pin $pins {
      $pin disconnect
      $pin connect $target
    }
  }
  set ::eco_group_fast {}
  utl::info FLW 7099 "ECO round $round: port clock groups moved: $moved of [dict size $groups]."
  return $moved
}

# Register clock pins over the clock slew limit, which the tree leaves on
# registers far from their leaf buffer or at the far ends of gated leaves.
# For a pin over the limit on a net that a buffer drives:
#   it moves to the nearest other buffered clock net below the same gate or
#   port that arrives, at its pin nearest the moving pin, from 15 ps before
#   its own buffer's output to 15 ps after it or as late as the pin itself,
#   if that net passes within reach (25 um) of it;
#   the pins left on the net go to a new BUFx12 beside them, fed from the
#   same net as their buffer, so that the two buffers are one stage alike,
#   where that net passes within reach of them, or else from another net of
#   the same gate or port within 80 um that arrives, with the new buffer and
#   its wire, within the window above; up to eight pins with neither get a
#   BUFx4 or BUFx8 beside them on their own net; others are left.
# A clock gate that drives a pin over the limit becomes ICGx4 (ICGx5 from
# ICGx4). Macro clock pins are left to the tree. Returns the number of pins
# moved and cells added or resized.
proc eco_clock_sinks { round limit dry_run } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  report_worst_slack -max -digits 1
  set over [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      utl::info FLW 7101 [format "ECO round %d: macro clock pin %s at %.1f ps of slew; left to the tree." \
        $round [get_full_name $pin] $slew]
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend over [$net getName] [list $iterm $slew]
  }
  if {[dict size $over] == 0} {
    return 0
  }

  set nets [eco_clock_nets]
  set reach [expr {$::eco_clock_reach * $dbu}]
  set changes 0
  set index 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set stronger [expr {$drive < 4 ? "ICGx4_ASAP7_75t_$vt" : ($drive < 5 ? "ICGx5_ASAP7_75t_$vt" : "")}]
      if {$stronger eq ""} {
        utl::info FLW 7101 [format "ECO round %d: %d clock pins over %.0f ps of slew behind %s (%s); left." \
          $round [llength $pins] $limit [$cell getName] $master]
        continue
      }
      utl::info FLW 7104 [format "ECO round %d: %d clock pins over %.0f ps of slew: their gate %s goes from %s to %s." \
        $round [llength $pins] $limit [$cell getName] $master $stronger]
      incr changes
      if {!$dry_run} {
        replace_cell [$cell getName] $stronger
      }
      continue
    }
    if {![string match BUF* $master]} {
      utl::info FLW 7101 [format "ECO round %d: %d clock pins over %.0f ps of slew behind %s (%s); left." \
        $round [llength $pins] $limit [$cell getName] $master]
      continue
    }
    set arrival [eco_pin_arrival [$cell getName]/[[$driver getMTerm] getName]]
    set source [clock_root $net 1]
    lassign [$cell getLocation] dx dy
    set left {}
    foreach entry $pins {
      lassign $entry iterm slew
      lassign [[$iterm getInst] getLocation] x y
      set own_distance [expr {abs($dx - $x) + abs($dy - $y)}]
      # A far register arrives late behind its own wire, so a net whose
      # buffer arrives up to that late serves it too
      set latest [expr {max($arrival + 15.0, [eco_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
      set best ""
      set best_distance [expr {$reach + 1}]
      foreach candidate $nets {
        lassign $candidate other other_arrival other_source points
        if {$other eq $net || $other_source ne $source} {
          continue
        }
        set distance [eco_net_distance $points $x $y]
        if {$distance >= $best_distance} {
          continue
        }
        # The arrival where the pin would join, not at the other buffer
        set other_arrival [eco_nearest_pin_arrival $other $x $y]
        if {$other_arrival eq "" || $other_arrival < $arrival - 15.0 || $other_arrival > $latest} {
          continue
        }
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best eq ""} {
        lappend left $iterm
        continue
      }
      utl::info FLW 7103 [format "ECO round %d: clock pin %s at %.1f ps of slew moves from %s (driver %.0f um away) to %s (%.0f um away)." \
        $round $pin_name $slew $name [expr {$own_distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
      incr changes
      if {!$dry_run} {
        lappend ::eco_touched_nets $name [$best getName]
        $iterm disconnect
        $iterm connect $best
      }
    }
    if {[llength $left] == 0} {
      continue
    }
    set feed [[clock_input $cell] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $left {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $left]}]
    set y [expr {$sum_y / [llength $left]}]
    set feed_points {}
    foreach iterm [$feed getITerms] {
      lappend feed_points {*}[[$iterm getInst] getLocation]
    }
    if {[eco_net_distance $feed_points $x $y] > $reach} {
      # Another net of the same gate or port within 80 um (a buffer input is
      # one pin), whose nearest pin with the new buffer (20 ps) and its wire
      # (0.4 ps/um) arrives no earlier than 15 ps before
      # this net's buffer and no later than the pins do now. This serves a
      # register that hangs alone far from its buffer.
      set latest [expr {$arrival + 15.0}]
      foreach iterm $left {
        set latest [expr {max($latest, [eco_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
      }
      set feed ""
      set best_distance [expr {$::eco_feed_reach * $dbu + 1}]
      foreach candidate $nets {
        lassign $candidate other other_arrival other_source points
        if {$other eq $net || $other_source ne $source} {
          continue
        }
        set distance [eco_net_distance $points $x $y]
        if {$distance >= $best_distance} {
          continue
        }
        set other_arrival [eco_nearest_pin_arrival $other $x $y]
        if {$other_arrival eq ""} {
          continue
        }
        set other_arrival [expr {$other_arrival + 20.0 + $::eco_feed_wire_delay * $distance / double($dbu)}]
        if {$other_arrival < $arrival - 15.0 || $other_arrival > $latest} {
          continue
        }
        set feed $other
        set best_distance $distance
      }
      if {$feed eq "" && [llength $left] <= 8} {
        # A few registers at the far end of a long clock wire get a small
        # buffer of their own beside them, on the same net: their pins' slew
        # is then the buffer's, for about 15 ps more latency. The four
        # registers of the fill station's line clock read 86 ps at TT
        # without one, in a trial round 4 on make-signoff-6's database.
        set local_master [expr {[llength $left] > 4 ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
        utl::info FLW 7107 [format "ECO round %d: %d clock pins over %.0f ps of slew on %s, with no other clock net within reach, get a %s of their own beside them." \
          $round [llength $left] $limit $name [lindex [split $local_master _] 0]]
        incr changes
        if {$dry_run} {
          continue
        }
        set tag ${round}_$index
        incr index
        set cell_name [eco_free_name eco_clock_local_$tag]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $local_master] $cell_name]
        set out [odb::dbNet_create $block ${cell_name}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::eco_touched_nets $name
        foreach iterm $left {
          $iterm disconnect
          $iterm connect $out
        }
        continue
      }
      if {$feed eq ""} {
        utl::info FLW 7101 [format "ECO round %d: %d clock pins over %.0f ps of slew on %s, with no clock net within reach; left." \
          $round [llength $left] $limit $name]
        continue
      }
    }
    utl::info FLW 7105 [format "ECO round %d: %d clock pins over %.0f ps of slew on %s get a BUFx12 of their own beside them, fed from %s." \
      $round [llength $left] $limit $name [$feed getName]]
    incr changes
    if {$dry_run} {
      continue
    }
    set tag ${round}_$index
    incr index
    set cell_name [eco_free_name eco_clock_split_$tag]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $cell_name]
    set out [odb::dbNet_create $block ${cell_name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_touched_nets $name [$feed getName]
    foreach iterm $left {
      $iterm disconnect
      $iterm connect $out
    }
  }
  return $changes
}
