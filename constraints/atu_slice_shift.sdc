# atu_slice, scan shift (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they get double the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Shift holds scan_en and test_mode high, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port gets 4.5 ns outside the slice at setup, the top pins' 4 ns and
# the spine wire, and keeps its functional hold budget (make budget-file).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4500 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4500 [all_outputs]
source [file join [file dirname [info script]] atu_slice_shift_budgets.sdc]
