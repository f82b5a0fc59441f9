# ganymede_atu, scan shift (ps, fF)

# Shift clocks
# In shift the tester drives clk and ring_clk at 10 ns with the same rising
# edge, so we define them as one synchronous pair and time the hop of chain 4
# from the last core flop through its lockup latch into the ring flops for
# setup and hold.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shift holds scan_en and test_mode high, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ch*_valid ch*_hdr* walk_req_valid walk_req_addr* walk_req_id* walk_rsp_ready}]

# Port budgets, 4 ns outside at every pin
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_in [get_ports {req0_valid req0_hdr* req1_valid req1_hdr* cpl_ready ch*_ready walk_req_ready
  walk_rsp_valid walk_rsp_id* walk_rsp_err walk_rsp_data* pt_in_* scan_in*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {req0_ready req1_ready cpl_valid cpl_hdr* ch*_valid ch*_hdr* walk_req_valid
  walk_req_addr* walk_req_id* walk_rsp_ready pt_out_* scan_out*}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and each enters a two-flop
# synchronizer, so we bound the wire to the first stage instead of timing it to a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Functional crossings in shift
# With scan_en high every flop takes SI, so the functional paths between the
# two clocks, which end on D pins, carry nothing in shift. Their hold is cut;
# the scan hop through the lockup latch ends on an SI pin and stays timed.
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins -of_objects [all_registers -clock clk] -filter "name == D"]
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock ring_clk] -filter "name == D"]
