#!/usr/bin/env tclsh
# Breaks one scan chain in a copy of a netlist: the first scan flop in the
# file gets its SE tied low, so in shift mode it loads its functional input.
#
#   tclsh scan_break_chain.tcl NETLIST BROKEN_NETLIST

lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set statements [split $text ";"]
set broken ""
for {set index 0} {$index < [llength $statements]} {incr index} {
  set statement [lindex $statements $index]
  if {[regexp {^\s*(SDFH\S+)\s+(\\\S+ |\S+)} $statement -> master instance]} {
    if {[regsub {\.SE\([^()]*\)} $statement ".SE(1'b0)" statement] != 1} {
      puts stderr "scan_break_chain: $instance has no SE connection"
      exit 1
    }
    lset statements $index $statement
    set broken [string trim $instance]
    break
  }
}
if {$broken eq ""} {
  puts stderr "scan_break_chain: no scan flop in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan_break_chain: SE of $broken ($master) tied low"
