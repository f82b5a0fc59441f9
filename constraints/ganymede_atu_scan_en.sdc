# ganymede_atu, scan_en timing: read after the functional constraints where
# scan_en is left free (the flow, and the hand-off's scan_en view)

# scan_en changes only while the tester runs the clocks at the 10 ns shift
# rate, so it gets eight core periods (10 ns) of setup from the port and holds
# at the same edge as every other input. The scan shift simulation asserts
# that scan_en never changes within 10 ns before a rising clock edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# The ring flops take scan_en too, and the crossing bounds would hold that to
# one core period, so it gets the same 10 ns.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
