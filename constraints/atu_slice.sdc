# atu_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they get double the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
# The flow sets port_drivers to 0 while it writes the slice's timing views,
# because write_timing_model would add the clock port's driver to every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Lookup from ingress I1 at the west end of the spine
set lookup_in [get_ports {lookup0_valid lookup0_hdr* lookup1_valid lookup1_hdr*}]
set_input_delay {*}$core -max 650 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 650 [get_ports lookup_ready]
set_output_delay {*}$core -min 0 [get_ports lookup_ready]

# Translations to the column merge
set xlat_out [get_ports {xlat_valid xlat_hdr*}]
set_output_delay {*}$core -max 400 $xlat_out
set_output_delay {*}$core -min 0 $xlat_out
set_input_delay {*}$core -max 250 [get_ports xlat_ready]
set_input_delay {*}$core -min 0 [get_ports xlat_ready]

# Errors to the error merge at the west end
set error_out [get_ports {error_valid error_hdr*}]
set_output_delay {*}$core -max 650 $error_out
set_output_delay {*}$core -min 0 $error_out
set_input_delay {*}$core -max 650 [get_ports error_ready]
set_input_delay {*}$core -min 0 [get_ports error_ready]

# Miss requests to the walker at the east end
set miss_out [get_ports {miss_valid miss_entry* miss_host* miss_line*}]
set_output_delay {*}$core -max 650 $miss_out
set_output_delay {*}$core -min 0 $miss_out
set_input_delay {*}$core -max 650 [get_ports miss_ready]
set_input_delay {*}$core -min 0 [get_ports miss_ready]

# Table lines from the broadcast station in the middle, credits to the walker
set fill_in [get_ports {fill_valid fill_entry* fill_err fill_data*}]
set_input_delay {*}$core -max 500 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 650 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Sweeps and the synchronized reset from the middle of the spine
set middle_in [get_ports {sweep_valid sweep_host* rst_n}]
set_input_delay {*}$core -max 450 $middle_in
set_input_delay {*}$core -min 0 $middle_in
set middle_out [get_ports {sweep_done sweep_busy*}]
set_output_delay {*}$core -max 450 $middle_out
set_output_delay {*}$core -min 0 $middle_out

# Test ports, which carry the top pins' own 500 ps from the south centre
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 850 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 900 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
