# Top pins by edge and row, from the floorplan's bands
source $::env(PROJECT_FLOW)/lib/pins.tcl

# Bands of the die (um): 10 um margins east and west, 5 um north and south,
# 140.4 x 129.6 um slices, 10 um channels and the 50 um spine
set south_row {5.0 134.6}
set spine {134.6 184.6}
set north_row {184.6 314.2}
set centre_channel {300.8 310.8}

# West edge: requests and completions at the spine, the pass-through over the north row
place_pin_row {req0_valid req0_ready req0_hdr* req1_valid req1_ready req1_hdr* cpl_valid cpl_ready cpl_hdr*} \
  west M4 [expr {[lindex $spine 0] + 1.0}] [expr {[lindex $spine 1] - 1.0}]
place_pin_row {pt_in_valid pt_in_data*} west M6 [expr {[lindex $north_row 0] + 1.0}] \
  [expr {[lindex $north_row 1] - 1.0}]

# East edge: channels and walk requests at the spine, the table line over
# the south row and the pass-through over the north row
place_pin_row {walk_req_valid walk_req_ready walk_req_id* walk_req_addr*
  ch0_valid ch0_ready ch0_hdr* ch1_valid ch1_ready ch1_hdr*
  ch2_valid ch2_ready ch2_hdr* ch3_valid ch3_ready ch3_hdr*} \
  east M4 [expr {[lindex $spine 0] + 1.0}] [expr {[lindex $spine 1] - 1.0}]
place_pin_row {walk_rsp_valid walk_rsp_ready walk_rsp_err walk_rsp_id* walk_rsp_data*} east M6 \
  [expr {[lindex $south_row 0] + 1.0}] [expr {[lindex $south_row 1] - 1.0}]
place_pin_row {pt_out_valid pt_out_data*} east M6 [expr {[lindex $north_row 0] + 1.0}] \
  [expr {[lindex $north_row 1] - 1.0}]

# Centre channel: clocks, resets, ring in and test from the south, ring out to the north
place_pin_row {ring_in* ring_rst_n ring_clk clk rst_n scan_en test_mode {scan_in* scan_out*}} \
  south M5 [expr {[lindex $centre_channel 0] + 1.0}] [expr {[lindex $centre_channel 1] - 1.0}]
place_pin_row {ring_out*} north M5 [expr {[lindex $centre_channel 0] + 2.0}] \
  [expr {[lindex $centre_channel 1] - 2.0}]

check_pins_placed
