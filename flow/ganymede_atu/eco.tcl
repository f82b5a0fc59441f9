# ECO on the routed top: port clocks and clock slew, slew with margin on the
# routed parasitics, then setup and hold, in three rounds.
#
# Each round's edits run in a session of their own (ECO_ROUND = 1, 2 or 3)
# and end with the touched nets taken out and routed globally, in
# eco_ROUND_grt.odb. The detailed route (flow/lib/eco_route.tcl) and the
# extraction that the next round reads (flow/lib/eco_extract.tcl) each run in
# a session of their own too: extract_parasitics rewrites the routed wires of
# its session without the router's patches, and a detailed route that stops
# on DRT-1231 leaves its session's router unable to finish a second route
# (it stayed at 274 violations for 60 iterations in top-eco-16). The
# sessions follow one another in the top-eco target of flow/flow.mk.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set eco_folder [file join .. [file tail $::env(ECO_RESULTS)]]
if {$round == 1} {
  load_design 6_final.odb 6_final.sdc
  set spefs [dict create slow $::env(RESULTS_DIR)/6_final.spef fast $::env(RESULTS_DIR)/6_final.spef]
} elseif {$round == 4} {
  # Round 4 mends what sign-off's own extraction of round 3's database
  # still reads over the limits (make top-eco-fix)
  load_design [file join $eco_folder 6_final.odb] [file join $eco_folder 6_final.sdc]
  set parasitics $::env(TOP_ECO_FIX_PARASITICS)
  set spefs [dict create slow $parasitics/SS.spef fast $parasitics/FF.spef]
} else {
  set previous [file join $eco_folder eco_[expr {$round - 1}]]
  load_design $previous.odb $previous.sdc
  set spef $::env(ECO_RESULTS)/eco_round_[expr {$round - 1}].spef
  set spefs [dict create slow $spef fast $spef]
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  set spef [dict get $spefs $corner]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
# Nets that the repairs change or add are estimated from placement, and the
# rest keep the extracted parasitics. With no source set the repairs read
# every new net with no wire at all (EST-0027). A full placement estimate
# ahead of the extracted parasitics stops the first repair after the clock
# edits (EST-0104, inconsistent parasitics state), so only the source is set.
est::set_parasitics_src placement
source $::env(PROJECT_FLOW)/lib/eco.tcl
eco_snapshot

if {$round == 1 || $round == 4} {
  remove_fillers
}
source $::env(PROJECT_FLOW)/ganymede_atu/margins.tcl
global_route -start_incremental

source $::env(PROJECT_FLOW)/lib/scan.tcl
source $::env(PROJECT_FLOW)/lib/clock_branches.tcl
source $::env(PROJECT_FLOW)/lib/port_registers.tcl
source $::env(PROJECT_FLOW)/ganymede_atu/eco_clocks.tcl
source /opt/signoff/sdc.tcl
set ::eco_touched_nets {}
# Hold repair alone may use the HB delay cells. Left free, the next round's
# slew repair takes them as repeaters.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

if {$round == 1} {
  # Each lockup latch goes beside the flop that launches into it, whose
  # clock net it shares
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set flop [scan_launching_flop [[$inst findITerm D] getNet]]
    if {$flop ne ""} {
      lassign [$flop getLocation] x y
      $inst setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
      $inst setPlacementStatus PLACED
    }
  }

  # Port registers' clock arrivals and register clock pins' slew, on the
  # routed parasitics (flow/ganymede_atu/eco_clocks.tcl)
  eco_port_clocks 1 40.0 0
  eco_clock_sinks 1 55.0 0

  # Sign-off's extraction reads slews above the flow's on long top wires, so
  # slew is repaired with 20% to spare, as at the slice
  repair_design -slew_margin 20 -cap_margin 10

  # The pass-through crossings over slices 0 and 3 have no row for a
  # repeater, so repair leaves their wires as they are. They are not routed
  # again wider and further apart, because the router then takes them off
  # M6 with no gain in slew and the widened nets break the spacing rules.

  # Flat timing reads paths from a slice's outputs up to 5 ps worse than the
  # top does on the slices' views, so setup is repaired with 10 ps to spare
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
  # Hold cells that delay the slices' ready paths move onto the short paths
  # that need them (flow/ganymede_atu/eco_hold_moves.tcl), where enabled
  if {[info exists ::env(TOP_ECO_HOLD_MOVES)] && $::env(TOP_ECO_HOLD_MOVES)} {
    source $::env(PROJECT_FLOW)/ganymede_atu/eco_hold_moves.tcl
    eco_hold_moves {u_slice_*/lookup_ready} 100.0
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 6
  set_dont_use $delay_cells
} elseif {$round == 2} {
  # Once more on round 1's own extraction, for what the wire-load estimates
  # missed. This round moves only clear outliers, since the mean moves by up
  # to 15 ps between the flow's extraction and the round's own.
  set clock_moves [expr {[eco_port_clocks 2 50.0 0] + [eco_clock_sinks 2 55.0 0]}]
  repair_design -slew_margin 20 -cap_margin 10
  set upsized [eco_upsize_slew_drivers]
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
  # This round's clock moves add wire that its hold repair does not see, as
  # round 3 reads its extraction only after its own clock-free edits. Hold
  # is therefore repaired here with 14 ps to spare.
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 14
  set_dont_use $delay_cells
  set changed [eco_changed]
  utl::info FLW 7092 "Top ECO round 2: $clock_moves clock groups or pins moved, $upsized drivers of slew misses upsized, $changed cells added or changed."
} elseif {$round == 3} {
  # The crossings' slew, then setup and hold, on round 2's extraction
  # (flow/ganymede_atu/eco_round3.tcl)
  source $::env(PROJECT_FLOW)/ganymede_atu/eco_round3.tcl
} else {
  # Port registers from 45 ps off the mean, against sign-off's 62.5, then
  # round 3's steps, all on sign-off's extraction. The second pass of make
  # top-eco-fix moves no clock. Its hold repair then reads every clock on
  # sign-off's wires, where in make-signoff-9 a second pass that moved 26
  # clock pins for slew missed hold by 0.3 ps on one of them once routed.
  set eco_moves_clocks [expr {![info exists ::env(ECO_FIX_PASS)] || $::env(ECO_FIX_PASS) == 1}]
  set clock_moves 0
  if {$eco_moves_clocks} {
    set clock_moves [eco_port_clocks 4 45.0 0]
  }
  source $::env(PROJECT_FLOW)/ganymede_atu/eco_round3.tcl
}

# Every round is routed, even with nothing changed, so that each round's
# database is the detailed router's own
eco_unroute_touched $round
orfs_write_db $::env(ECO_RESULTS)/eco_${round}_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/eco_${round}_grt.sdc
