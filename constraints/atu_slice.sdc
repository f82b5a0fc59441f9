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

# Drivers, loads and port budgets
# They come from the top's measured environment and the budgets that both
# levels keep, written by make budget-file (see the slice port budgets
# document).
source [file join [file dirname [info script]] atu_slice_budgets.sdc]
