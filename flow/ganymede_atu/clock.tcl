# Before the tree: scan_en as a planned tree

# scan_en reaches every flop of the spine and channels and every slice.
# Placement's repair buffered it as it pleased, so it is rebuilt here as a
# planned tree (root at the pin, a branch buffer for each of eight columns in
# each of four bands of loads, leaves of at most 32 loads), which the tree's
# own detailed placement then legalizes. The bands are cut into columns
# because a band alone spans the die's 611 um.
source $::env(PROJECT_FLOW)/lib/fanout_tree.tcl
planned_fanout_tree scan_en 4 32 8

# The pass-through's repeaters and drivers were kept from the buffer removal
# at the start of global placement. From here they are cells like any other,
# since hold repair on a pt_in port finds no load that it can buffer behind a
# kept driver and stops (RSZ-3009).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_pt_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 7074 "Pass-through repeaters and drivers released: $released."
