# ganymede_atu, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Configuration ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# The hand-off sets port_drivers to 0 while it writes the top's timing views,
# because write_timing_model would add the clock port's driver to every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {ch*_valid ch*_hdr* walk_req_valid walk_req_addr* walk_req_id* walk_rsp_ready}]

# Port budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Requests and error completion, west edge
set request_in [get_ports {req0_valid req0_hdr* req1_valid req1_hdr* cpl_ready}]
set_input_delay {*}$core -max 500 $request_in
set_input_delay {*}$core -min 0 $request_in
set request_out [get_ports {req0_ready req1_ready cpl_valid cpl_hdr*}]
set_output_delay {*}$core -max 500 $request_out
set_output_delay {*}$core -min 0 $request_out

# DRAM channels, walk request and table line, east edge
set dram_in [get_ports {ch*_ready walk_req_ready walk_rsp_valid walk_rsp_id* walk_rsp_err walk_rsp_data*}]
set_input_delay {*}$core -max 625 $dram_in
set_input_delay {*}$core -min 0 $dram_in
set dram_out [get_ports {ch*_valid ch*_hdr* walk_req_valid walk_req_addr* walk_req_id* walk_rsp_ready}]
set_output_delay {*}$core -max 625 $dram_out
set_output_delay {*}$core -min 0 $dram_out

# Pass-through bus, unregistered at both edges
set_input_delay {*}$core -max 550 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 550 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# Test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Configuration ring, on ring_clk only
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and each enters a two-flop
# synchronizer, so we bound the wire to the first stage instead of timing it to a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# Writes cross by a four-phase handshake through two-flop synchronizers, with the
# data held until acknowledged. One core period bounds the request, the held data,
# the acknowledge and the host state codes, so the data settles before the
# synchronized request can use it. Hold is cut because no common edge exists.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
