#!/usr/bin/env tclsh
# Shift-mode model of the slice for the top's scan simulation: the ports of the slice netlist, one shift register a chain
# Usage: tclsh slice_chain_model.tcl SLICE_NETLIST SLICE_CHAIN_FILE MODEL

lassign $argv netlist_file chain_file model_file

proc fail { message } {
  puts stderr "slice chain model: $message"
  exit 1
}

# Module header and port declarations, up to the first wire or instance
set channel [open $netlist_file]
set text [read $channel]
close $channel
set header ""
set outputs {}
foreach statement [split $text ";"] {
  set line [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^module } $line]} {
    append header "$line;\n"
  } elseif {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $line -> direction high low port]} {
    append header "  $line;\n"
    if {$direction eq "output" && $port ne "scan_out"} {
      lappend outputs $port
    }
  } elseif {$header ne ""} {
    break
  }
}
if {![regexp {^module atu_slice } $header]} {
  fail "no atu_slice module in $netlist_file"
}

set channel [open $chain_file]
set chain_text [read $channel]
close $channel
set chains [regexp -all -inline {\+chain(\d+)_length=(\d+) \+chain\d+_inverts=(\d+)} $chain_text]
if {[llength $chains] == 0} {
  fail "no chains in $chain_file"
}
foreach {- chain length inverts} $chains {
  if {$length < 2} {
    fail "chain $chain has $length flops"
  }
}

set channel [open $model_file w]
puts -nonewline $channel $header
puts $channel ""
foreach port $outputs {
  puts $channel "  assign $port = '0;"
}
foreach {- chain length inverts} $chains {
  puts $channel ""
  puts $channel "  logic \[[expr {$length - 1}]:0\] chain_$chain;"
  puts $channel "  always @(posedge clk) if (scan_en) chain_$chain <= \{chain_$chain\[[expr {$length - 2}]:0\], scan_in\[$chain\]\};"
  puts $channel "  assign scan_out\[$chain\] = chain_$chain\[[expr {$length - 1}]\] ^ 1'b$inverts;"
}
puts $channel ""
puts $channel "endmodule"
close $channel
