# A scan_en view written from the functional mode: scan_en is held at 0 and
# none of its timing is left, so the hand-off check must refuse it
current_design ganymede_atu
create_clock -name clk -period 1250.0000 [get_ports {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
