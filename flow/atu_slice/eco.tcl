# ECO on the routed slice: scan_out port buffers, slew and the last setup misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The routed parasitics; one set of RC rules serves both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The budget file may have changed since the clock tree stage read it, so
# the ECO closes against the constraints as they are now. They are read on
# the routed parasitics, since the budgets count from the register nearest
# the mean clock arrival, and without wires another register is picked.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Scan shift drives every input from a BUFx4, a faster edge than the
# INVx1 of the functional budgets, and hold in shift at FF came out 10 ps
# under func on lookup1_valid. Hold is closed here with the faster driver.
set shift_driven {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend shift_driven $port
  }
}
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $shift_driven
set block [ord::get_db_block]

source $::env(PROJECT_FLOW)/lib/eco.tcl
eco_snapshot

remove_fillers
global_route -start_incremental

# The chains end on a flop's QN, stitched after global placement. Each
# scan_out gets a buffer beside its pin, or, where the flow's repair already
# put a buffer between the chain and the pin, that buffer is moved there.
# The port keeps its own net and the chain's side goes onto a new one. A net
# that keeps the port's name without the port is written to the netlist as
# the port bit itself, which made loops and two drivers on each scan_out.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDefUnits]
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set port_box [$bterm getBBox]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  set driver_master [[[[lindex $drivers 0] getInst] getMaster] getName]
  if {[llength $drivers] == 1 && $loads == 0 && [string match BUF* $driver_master]} {
    set buffer [[lindex $drivers 0] getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach moved [list $net $input_net] {
      if {[$moved getWire] ne "NULL"} {
        odb::dbWire_destroy [$moved getWire]
      }
    }
    utl::info FLW 7094 "scan_out\[$chain\]: the flow's port buffer [$buffer getName] is moved beside the pin."
  } else {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set chain_net [odb::dbNet_create $block scan_out_chain_$chain]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
}
# The chains were cut again after the clock tree, from the scan_in ports'
# own nets, so a chain can start at its pin with no buffer between. Such a
# port gets a buffer beside its pin, and the port keeps its own net.
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set chain_net [odb::dbNet_create $block scan_in_chain_$chain]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set port_box [$bterm getBBox]
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 7100 "scan_in\[$chain\] drove [llength $loads] pins with no buffer; one is put beside the pin."
}
global_connect
eco_check_scan_out 4

# Slew first, then setup with a few ps to spare, then hold again. Sign-off's
# own extraction reads slews up to 12% over the limit on nets that the
# flow's leaves just under it, so slew is repaired with 20% to spare.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 4 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 6

eco_route 1

# The first round sizes the new buffers on wire-load estimates, and a routed
# net can come out well over the slew limit or short of hold. With the
# round's own extraction, slew, setup and hold are repaired once more.
define_process_corner -ext_model_index 0 X
proc eco_read_extraction { round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS)/eco_round_$round.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_RESULTS)/eco_round_$round.spef
  }
}
eco_read_extraction 1

# A round that starts from the global route left by the last one stopped
# twice with RSZ-0074 (a net's global route reaching 3 of its 75 pins), so
# each later round routes the whole block globally again before its edits.
proc eco_restart_global_route { } {
  global_route
  global_route -start_incremental
}
eco_restart_global_route
repair_design -slew_margin 20 -cap_margin 10

# Drivers that still leave a load over its slew limit on these parasitics
# take the next stronger cell of their kind, since repair_design leaves some
# single-load nets over the limit.
set upsized [eco_upsize_slew_drivers]
utl::info FLW 7091 "ECO round 2: $upsized drivers of slew misses upsized."
repair_timing -setup -setup_margin 4 -skip_last_gasp
repair_timing -hold -hold_margin 6

# Hold repair inserts nothing on a path that ends at an output port
# (RSZ-0064 with no buffer), and it left scan_in[2] into the first flop of
# its chain at -7.4 ps at FF, with 116 ps of setup slack. On such port paths
# a delay cell goes in front of the pin, sized for the miss and 6 ps to
# spare at FF: the port buffer's input for an output, the register's pin for
# an input.
proc eco_delay_cell { iterm missing name } {
  set block [ord::get_db_block]
  set master [expr {$missing <= 12.0 ? "HB1xp67_ASAP7_75t_R" : ($missing <= 25.0 ? "HB2xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R")}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set feed [$iterm getNet]
  set delayed [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $delayed
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $delayed
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::eco_touched_nets [$feed getName] [$delayed getName]
  return $master
}

set port_hold_cells 0
foreach port [get_ports -filter "direction == output"] {
  set path [find_timing_paths -path_delay min -to $port]
  if {$path eq "" || [get_property $path slack] >= 6.0} {
    continue
  }
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  if {[$port_net getFirstOutput] eq "NULL"} {
    continue
  }
  set port_buffer [[$port_net getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  if {$input eq "NULL"} {
    continue
  }
  set master [eco_delay_cell $input [expr {6.0 - [get_property $path slack]}] eco_output_hold_$port_hold_cells]
  incr port_hold_cells
  utl::info FLW 7165 [format "ECO round 2: %s has %.1f ps of output hold slack; %s goes in front of %s." \
    [get_full_name $port] [get_property $path slack] $master [$port_buffer getName]]
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk rst_n}} {
    continue
  }
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1000 -endpoint_path_count 1 -slack_max 6.0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set master [eco_delay_cell $iterm [expr {6.0 - [get_property $path slack]}] eco_input_hold_$port_hold_cells]
    incr port_hold_cells
    utl::info FLW 7167 [format "ECO round 2: %s to %s has %.1f ps of hold slack; %s goes in front of the pin." \
      [get_full_name $port] $name [get_property $path slack] $master]
  }
}
eco_route 2

proc eco_write { } {
  eco_check_scan_out 4
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
}

# What round 2 routed is read once more, and hold and slew misses that its
# own wires made are repaired in a last short round. The database is
# written before this extraction, because extract_parasitics rewrites the
# routed wires of the session without the router's patches, and only a
# detailed route puts them back.
eco_write
eco_read_extraction 2
set hold_slack 1e6
foreach corner $::env(CORNERS) {
  set hold_slack [expr {min($hold_slack, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 7095 "ECO round 3: worst hold slack [format %.1f $hold_slack] ps, $slew_misses slew misses."
if {$hold_slack < 5 || $slew_misses > 0} {
  remove_fillers
  eco_restart_global_route
  repair_design -slew_margin 20 -cap_margin 10
  eco_upsize_slew_drivers
  repair_timing -hold -hold_margin 6
  eco_route 3
  eco_write
}
