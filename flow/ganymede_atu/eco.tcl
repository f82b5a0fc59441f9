# ECO on the routed top: port clocks and clock slew, slew with margin on the
# routed parasitics, then setup and hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# Nets that the repairs change or add are estimated from placement; the rest
# keep the extracted parasitics. With no source set the repairs read every
# new net with no wire at all (EST-0027 in top-eco-8, whose round 2 ended at
# +12.2 ps setup where sign-off read -32.2 ps). A full placement estimate
# ahead of the extracted parasitics stopped the first repair after the clock
# edits (EST-0104, inconsistent parasitics state), so only the source is set.
est::set_parasitics_src placement
source $::env(PROJECT_FLOW)/lib/eco.tcl
eco_snapshot

remove_fillers
source $::env(PROJECT_FLOW)/ganymede_atu/margins.tcl
global_route -start_incremental

# Each lockup latch goes beside the flop that launches into it, whose clock
# net it shares
source $::env(PROJECT_FLOW)/lib/scan.tcl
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
source $::env(PROJECT_FLOW)/lib/clock_branches.tcl
source $::env(PROJECT_FLOW)/lib/port_registers.tcl
source $::env(PROJECT_FLOW)/ganymede_atu/eco_clocks.tcl
source /opt/signoff/sdc.tcl
set ::eco_touched_nets {}
eco_port_clocks 1 40.0 0
eco_clock_sinks 1 55.0 0

# Sign-off's extraction reads slews above the flow's on long top wires, so
# slew is repaired with 20% to spare, as at the slice
repair_design -slew_margin 20 -cap_margin 10

# The pass-through crossings over slices 0 and 3 have no row for a repeater,
# so repair leaves their wires as they are (8 to 9 pins over the slew limit
# at SS in signoff-top-8 and signoff-top-9). Routing the station 1 nets that
# read over 80% of the limit again at twice the width and spacing on M6 and
# M7 (top-eco-9) did not help: the router moved u_pt_in_driver_464_net from
# M6 to M3 to M5 jogs and M4 in the north margin (still 0.347 ns), and
# sign-off's routing check found 24 spacing violations on the widened nets.
# It is not done; see signoff/pending.

# Flat timing read paths from a slice's outputs up to 5 ps worse than the
# top did on the slices' views (flat-timing-7: -4.9 ps from
# u_slice_7/lookup_ready into u_ingress.main_hdr[105], met at the top), so
# setup is repaired with 10 ps to spare
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
# Hold repair alone may use the HB delay cells. Left free, the next round's
# slew repair took them as repeaters (top-eco-5: 294 HB1xp67, 365 ps of slew
# behind one and -204 ps flat).
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 6
set_dont_use $delay_cells
eco_route 1

# Once more on the round's own extraction, for what the wire-load estimates missed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/eco_round_1.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RESULTS)/eco_round_1.spef
}
est::set_parasitics_src placement
global_route -start_incremental
# The second round moves only clear outliers, since the mean moved by up to
# 15 ps between the flow's extraction and the round's own (top-eco test on
# top-route-4's copy)
set clock_moves [expr {[eco_port_clocks 2 50.0 0] + [eco_clock_sinks 2 55.0 0]}]
repair_design -slew_margin 20 -cap_margin 10
set upsized [eco_upsize_slew_drivers]
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
# This round's clock moves add wire that its hold repair does not see (no
# extraction follows before the final one): in top-eco-10 a buffer fed from
# the walker response gate's delay chain in this round left 32 response
# registers 5.7 ps short of hold at FF, where the same registers met with
# 6 ps of margin in top-eco-9. Hold is repaired here with 14 ps to spare.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 14
set_dont_use $delay_cells
set changed [eco_changed]
utl::info FLW 7092 "Top ECO round 2: $clock_moves clock groups or pins moved, $upsized drivers of slew misses upsized, $changed cells added or changed."
if {$changed > 0 || $clock_moves > 0} {
  eco_route 2
}

# Round 3: the crossings' slew, then setup and hold, on the extraction of
# round 2's result (flow/ganymede_atu/eco_round3.tcl)
source $::env(PROJECT_FLOW)/ganymede_atu/eco_round3.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
