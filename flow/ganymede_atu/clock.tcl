# Before the tree: scan_en as a planned tree

# scan_en reaches every flop of the spine and channels and every slice.
# Placement's repair buffered it as it pleased, so it is rebuilt here as a
# planned tree (root at the pin, a branch buffer for each of eight columns in
# each of four bands of loads, leaves of at most 32 loads), which the tree's
# own detailed placement then legalizes. Bands alone spanned the die's 611 um
# and took 900 ps a buffer.
source $::env(PROJECT_FLOW)/lib/fanout_tree.tcl
planned_fanout_tree scan_en 4 32 8
