# ECO steps shared by the routed slice and the routed top

# Cells before the edits, to find what the edits touched
proc eco_snapshot { } {
  global before_insts
  set before_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalizes what the edits added or resized, and routes again every net whose
# pins changed or moved. Only unchanged cells are locked, since a resized or
# moved cell may need its neighbours' room.
proc eco_unroute_touched { round } {
  global before_insts
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before_insts $name]} {
      lassign [dict get $before_insts $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  # Nets whose pins an edit moved without changing a cell (a clock pin hung
  # on another clock net) are listed by that edit
  if {[info exists ::eco_touched_nets]} {
    foreach name [lsort -unique $::eco_touched_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    set ::eco_touched_nets {}
  }
  utl::info FLW 7090 "ECO round $round: wires of $touched nets taken out for routing again."
  global_route -end_incremental
}

# Routes what eco_unroute_touched left open, in the edits' own session (the
# slice's and the channel ECO's rounds)
proc eco_route { round } {
  set block [ord::get_db_block]
  eco_unroute_touched $round

  # The router can stop with DRT-1231 on a pin without an access point, on a
  # net that the edits did not touch. That net's wires are taken out too and
  # the route is run again.
  set log_path [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set ::eco_log_start [expr {[file exists $log_path] ? [file size $log_path] : 0}]
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    # The error carries only its code, so the pin is read from the run's log,
    # the last such line since this route began
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set text ""
    if {[file exists $log_path]} {
      set log [open $log_path]
      set text [string range [read $log] $::eco_log_start end]
      close $log
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    utl::warn FLW 7093 "ECO round $round: no access point on $pin_name; the wires of [$net getName] are taken out and the route is run again."
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }

  # The next round compares against this one
  eco_snapshot
}

# Drivers that still leave a load over its slew limit on the loaded
# parasitics take the next stronger cell of their kind; returns how many
proc eco_upsize_slew_drivers { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set upsized 0
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive flavour vt]} {
      continue
    }
    foreach stronger [list [expr {$drive * 2}] [expr {$drive * 3}] [expr {$drive * 4}]] {
      set candidate [[ord::get_db] findMaster ${kind}x${stronger}${flavour}_ASAP7_75t_$vt]
      if {$candidate ne "NULL"} {
        replace_cell [$inst getName] [$candidate getName]
        incr upsized
        break
      }
    }
  }
  return $upsized
}

# Cells added or changed since the last snapshot
proc eco_changed { } {
  global before_insts
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]
        || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}

# Each scan_out reaches its chain's last flop through buffers and inverters
# whose nets have one driver each, and no net but the port's own carries a
# port's name, since the written netlist would join the two
proc eco_check_scan_out { chains } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
      utl::error FLW 7099 "Net [$named getName] carries the name of a port that is not on it."
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reached 0
    for {set hop 0} {$hop < 16 && !$reached} {incr hop} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] != 1} {
        utl::error FLW 7096 "scan_out\[$chain\]: net [$net getName] has [llength $drivers] drivers."
      }
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set reached 1
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        utl::error FLW 7097 "scan_out\[$chain\]: net [$net getName] is driven by [$inst getName] ($master)."
      }
    }
    if {!$reached} {
      utl::error FLW 7098 "scan_out\[$chain\]: no flop within 16 cells of the pin."
    }
  }
}
