# Before the tree: the SRAM clock pins leave the clock net

# The tree builder puts macros on a tree of their own, which clocks them well
# before the flops they exchange data with. The SRAMs are therefore taken off
# the net here and hung on the flops' tree afterwards (clock_repair.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 7060 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."

# scan_en reaches every flop. Placement's repair buffered it as it pleased,
# so it is rebuilt here as a planned tree (root at the pin, a branch buffer
# for each of eight bands of loads, leaves of at most 32 loads), which the
# tree's own detailed placement then legalizes.
source $::env(PROJECT_FLOW)/lib/fanout_tree.tcl
planned_fanout_tree scan_en 8 32
