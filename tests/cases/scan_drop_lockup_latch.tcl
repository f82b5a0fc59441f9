#!/usr/bin/env tclsh
# Takes every lockup latch out of a copy of a netlist and joins its input net to what its output drove
#
#   tclsh scan_drop_lockup_latch.tcl NETLIST NETLIST_WITHOUT_LATCHES

lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set statements [split $text ";"]
set joins {}
set kept {}
foreach statement $statements {
  if {[regexp {^\s*(D[HL]Lx\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> master instance connections]} {
    if {![regexp {\.D\(([^()]*)\)} $connections -> input_net] || ![regexp {\.Q\(([^()]*)\)} $connections -> output_net]} {
      puts stderr "scan_drop_lockup_latch: [string trim $instance] has no D or Q connection"
      exit 1
    }
    lappend joins "($output_net)" "($input_net)"
    puts "scan_drop_lockup_latch: [string trim $instance] ($master) taken out, $output_net joined to $input_net"
    continue
  }
  lappend kept $statement
}
if {[llength $joins] == 0} {
  puts stderr "scan_drop_lockup_latch: no lockup latch in $input"
  exit 1
}

# Only pin connections carry the output net, in parentheses
set channel [open $output w]
puts -nonewline $channel [string map $joins [join $kept ";"]]
close $channel
