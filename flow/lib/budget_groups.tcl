# Slice port groups that share one budget, each of one direction

set budget_groups {
  lookup0_valid  input  {lookup0_valid}
  lookup0_hdr    input  {lookup0_hdr*}
  lookup1_valid  input  {lookup1_valid}
  lookup1_hdr    input  {lookup1_hdr*}
  lookup_ready   output {lookup_ready}
  xlat           output {xlat_valid xlat_hdr*}
  xlat_ready     input  {xlat_ready}
  error          output {error_valid error_hdr*}
  error_ready    input  {error_ready}
  miss           output {miss_valid miss_entry* miss_host* miss_line*}
  miss_ready     input  {miss_ready}
  fill_control   input  {fill_valid fill_entry* fill_err}
  fill_data      input  {fill_data*}
  fill_ready     output {fill_ready}
  sweep          input  {sweep_valid sweep_host*}
  sweep_status   output {sweep_done sweep_busy*}
  rst_n          input  {rst_n}
  test_control   input  {scan_en test_mode}
  scan_in        input  {scan_in*}
  scan_out       output {scan_out*}
}

proc budget_group_of { port } {
  foreach {group direction patterns} $::budget_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

set budget_groups_direction [dict create]
foreach {group direction patterns} $budget_groups {
  dict set budget_groups_direction $group $direction
}
