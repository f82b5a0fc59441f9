# ganymede_atu, the flow's constraints: the functional ones, with scan_en timed
# as the shift mode times it
source $::env(PROJECT_FLOW)/../constraints/ganymede_atu.sdc

# scan_en changes only while the tester runs the clocks at the 10 ns shift
# rate; in functional operation it is held low, and sign-off's functional
# mode holds it so. The flow leaves it free so that scan paths get repaired,
# and times it as sign-off's shift mode does: eight core periods (10 ns) of
# setup from the port, hold at the same edge as every other input. The scan
# shift simulation asserts that scan_en never changes within 10 ns before a
# rising clock edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
# The ring flops take scan_en too, and the functional crossing bounds would hold
# that to one core period, so it gets the same 10 ns.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]

# The slices' fast timing view gives a clock-to-output 16 to 24 ps above the
# routed slice's earliest arrival, so with the 5% early derate above alone
# the flow's hold repair would read the slices' outputs up to 12 ps late. A
# 10% early derate on the slices' arcs covers that, while sign-off's own
# constraints keep 5%.
set_timing_derate -early -cell_delay 0.90 [get_cells u_slice_*]
