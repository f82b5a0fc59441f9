# Abstract LEF and one corner's Liberty of a placed or routed block, in a session of that corner alone

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC is read without drivers
set port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Input slew
# The view's setup and hold arcs are scalars taken at one input slew. Setup is
# taken at the limit that the view also sets on every data input, and hold at
# a sharp edge, so a top that meets the limit reads setup no later and hold
# no earlier than the slice has them.
set corner $::env(CORNERS)
set input_slew_limit $::env(VIEW_INPUT_SLEW_LIMIT)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Start of a pin's constraint of one kind, and the end of its two tables
proc constraint_span { text name kind } {
  set pin [string first "pin(\"$name\") \{\n      direction : input;\n" $text]
  if {$pin < 0} {
    utl::error FLW 7080 "No input pin $name in the view."
  }
  set next [string first "    pin(" $text [expr {$pin + 10}]]
  set type [string first "timing_type : $kind;" $text $pin]
  if {$type < 0 || ($next >= 0 && $type > $next)} {
    return [list $pin]
  }
  set fall [string first "fall_constraint" $text $type]
  set end [string first "\n        \}" $text $fall]
  return [list $pin $type $end]
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set sharp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_sharp.lib
set_input_transition 0 $data_inputs
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $sharp
set_input_transition $input_slew_limit $data_inputs
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view

# Hold arcs from the sharp edge, and the limit on each data input that
# reaches a register. Inputs that the slice leaves unused have no arcs.
set text [read_text $view]
set sharp_text [read_text $sharp]
set limited 0
foreach port $data_inputs {
  set name [get_name $port]
  lassign [constraint_span $sharp_text $name hold_rising] - sharp_start sharp_end
  lassign [constraint_span $text $name hold_rising] pin start end
  if {$start eq "" || $sharp_start eq ""} {
    continue
  }
  incr limited
  set text [string replace $text $start $end [string range $sharp_text $sharp_start $sharp_end]]
  set key "direction : input;\n"
  set at [expr {[string first $key $text $pin] + [string length $key]}]
  set text "[string range $text 0 [expr {$at - 1}]]      max_transition : $input_slew_limit;\n[string range $text $at end]"
}
file delete $sharp
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 7081 "$view: $limited of [llength $data_inputs] data inputs limited to $input_slew_limit ps of slew, setup taken there and hold at a sharp edge."

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
