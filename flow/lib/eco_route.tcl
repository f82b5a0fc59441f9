# Detailed route of one ECO round, in a session of its own: reads the
# round's eco_ROUND_grt.odb (the edits, with the touched nets routed
# globally) and writes eco_ROUND.odb, or 6_1_fill.odb with fill after the
# last round (ECO_LAST = 1).
#
# The incremental route can stop with DRT-1231 (a pin without an access
# point) at the start of its third iteration, on a net that the edits did
# not touch: in top-eco-17 on a flop's D pin 0.54 um from a new buffer, and,
# once that net was taken out too, on another flop's D pin. The script then
# fails, adding the pin's net to the round's list, and flow/lib/eco_rounds.sh
# routes the round again in a new session with the listed nets taken out as
# well. After three such attempts it routes with ECO_FULL_ROUTE = 1: every
# signal wire taken out, the router working from the global route's guides
# alone, as the flow's own detailed route does. That reroutes every net after
# the last round's measurements, and in make-signoff-6 it left clock pins
# and crossings that the round had judged under their limits over them.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set eco_folder [file join .. [file tail $::env(ECO_RESULTS)]]
load_design [file join $eco_folder eco_${round}_grt.odb] [file join $eco_folder eco_${round}_grt.sdc]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 7150 "ECO round $round: the database has no global route."
}

# Nets whose pins had no access point in an earlier attempt of this round
# lose their wires too, and are routed again from their guides
set blocked_list $::env(ECO_RESULTS)/eco_route_${round}_blocked.txt
if {[file exists $blocked_list]} {
  set file [open $blocked_list]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 7158 "ECO round $round: net $name of $blocked_list is not in the database."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 7159 "ECO round $round: [llength $names] nets without an access point in an earlier attempt taken out: [join $names { }]."
}

set full [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
if {$full} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::info FLW 7151 "ECO round $round: all $taken routed signal nets taken out; the route starts from the guides."
}

set drc $::env(ECO_RESULTS)/eco_drc_$round.rpt
file delete -force $drc
set log_path [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
if {[catch {detailed_route -output_drc $drc -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]} {
  # The error carries only its code, so the pin is read from the log
  set pins {}
  if {[string match *DRT-1231* $message] && [file exists $log_path]} {
    set file [open $log_path]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
  }
  if {[llength $pins] == 0} {
    error $message
  }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set file [open $blocked_list a]
  puts $file [$net getName]
  close $file
  utl::error FLW 7157 "ECO round $round: no access point on $pin_name (net [$net getName]); the round is routed again without that net's wires."
}

# The router writes its last violations to the report; a route that leaves
# any has failed, and so has one whose report is missing
if {![file exists $drc]} {
  utl::error FLW 7152 "ECO round $round: the router wrote no violation report."
}
set file [open $drc]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 7153 "ECO round $round: the detailed route left $violations violations ($drc)."
}
utl::info FLW 7154 "ECO round $round: detailed route with no violation[expr {$full ? ", from the guides" : ""}]."

if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
} else {
  orfs_write_db $::env(ECO_RESULTS)/eco_$round.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/eco_$round.sdc
}
