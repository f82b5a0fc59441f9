# ECO on the routed slice: scan_out port buffers, slew and the last setup misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed parasitics; one set of RC rules serves both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PROJECT_FLOW)/lib/eco.tcl
eco_snapshot

remove_fillers
global_route -start_incremental

# The chains end on a flop's QN, stitched after placement had buffered the
# ports, so each scan_out gets its own port buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDefUnits]
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set port_box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

# Slew first, then setup with a few ps to spare, then hold again. Sign-off's
# own extraction reads slews up to 12% over the limit on nets that the
# flow's leaves just under it, so slew is repaired with 20% to spare.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 4 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 6

eco_route 1

# The first round sizes the new buffers on wire-load estimates, and a routed
# net can come out well over the slew limit. With the round's own
# extraction, slew and capacitance are repaired once more.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/eco_round_1.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RESULTS)/eco_round_1.spef
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10

# Drivers that still leave a load over its slew limit on these parasitics
# take the next stronger cell of their kind, since repair_design leaves some
# single-load nets over the limit.
set upsized [eco_upsize_slew_drivers]
utl::info FLW 7091 "ECO round 2: $upsized drivers of slew misses upsized."
eco_route 2

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
