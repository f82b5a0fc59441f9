# ECO on the routed slice: scan_out port buffers, slew and the last setup misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed parasitics; one set of RC rules serves both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Nets and instances before the edits, to find what the edits touched
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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
# own extraction read slews up to 12% over the limit on nets that the
# flow's left just under it, so slew is repaired with 20% to spare.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 4 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 6

# Legalizes what the edits added or resized, and routes again every net whose
# pins changed or moved. Only unchanged cells are locked, since a resized
# cell may need its neighbours' room.
proc eco_route { round } {
  upvar #0 before_insts before_insts block block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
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
  utl::info FLW 7090 "ECO round $round: wires of $touched nets taken out for routing again."
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1

  # The next round compares against this one
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

eco_route 1

# The first round sized the new buffers on wire-load estimates, and one of
# them came out 38% over the slew limit once routed. With the round's own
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
# take the next stronger cell of their kind. Sign-off found two single-load
# OR3x1 nets at 0.35 ns that repair_design left alone.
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
utl::info FLW 7091 "ECO round 2: $upsized drivers of slew misses upsized."
eco_route 2

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
