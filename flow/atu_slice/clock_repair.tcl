# After the tree: SRAMs onto the flops' tree, port budgets against the
# tree's mean arrival, then setup and hold repair

# Each SRAM hangs on the tree one level above the leaf of the nearest flop
# on an ungated branch (a gated one would stop the SRAM with the gate). Its
# clock then arrives one buffer (about 45 ps at SS) before the flops'. The
# SRAM inputs need 50 ps of hold, which would otherwise take three or four
# hold buffers on each of their 552 pins, and their setup paths have over
# 400 ps to spare. The read path gains the same amount.
set block [ord::get_db_block]
proc ungated_leaf { net } {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
      return 0
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![info exists ungated([$net getName])]} {
      set ungated([$net getName]) [ungated_leaf $net]
    }
    if {$ungated([$net getName])} {
      lappend leaves $inst
    }
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set sram [$block findInst $name]
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [$box yMax]
  set best ""
  set best_distance 1e18
  foreach flop $leaves {
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $pin_x) + abs([$flop_box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set branch_net ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set branch_net [$input getNet]
    }
  }
  [$sram findITerm clk] connect $branch_net
  utl::info FLW 7061 [format "SRAM %s clocked from %s, above the leaf %s of a flop %.1f um away." \
    $name [$branch_net getName] [$leaf_net getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# The budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The platform's *xp* rule bars the HB delay cells along with its weak
# gates. Hold repair gets them back: most of its work is on the short QN to
# SI hops of the scan chains, where one HB cell does the work of three
# BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
