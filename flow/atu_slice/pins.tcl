# Slice pins: all on the south edge, facing the spine, on M5
source $::env(PROJECT_FLOW)/lib/pins.tcl

# West to east: requests, sweep, clock and test, the table line, then the
# walk request and the results that leave toward the east end of the spine.
# The two lookup headers share a bus order because both ports write the same
# input-queue bit.
set pin_order {
  lookup0_valid lookup1_valid lookup_ready
  {lookup0_hdr* lookup1_hdr*}
  sweep_valid sweep_host* sweep_done sweep_busy*
  rst_n clk scan_en test_mode scan_in* scan_out*
  fill_valid fill_entry* fill_err fill_ready
  fill_data*
  miss_valid miss_ready miss_entry* miss_host* miss_line*
  error_valid error_ready error_hdr*
  xlat_valid xlat_ready xlat_hdr*
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
place_pin_row $pin_order south M5 [expr {[$core xMin] / double($dbu) + 1.0}] \
  [expr {[$core xMax] / double($dbu) - 1.0}]
check_pins_placed
