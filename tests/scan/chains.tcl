#!/usr/bin/env tclsh
# Scan chains of a structural netlist, traced from each scan_in bit through SI and QN to its scan_out bit
# Usage: tclsh chains.tcl NETLIST CHAINS [BLOCK_MASTER BLOCK_CHAIN_FILE]

proc fail { message } {
  puts stderr "scan chains: $message"
  exit 1
}

lassign $argv netlist_file chain_count block_master block_file
if {$netlist_file eq "" || ![string is integer -strict $chain_count]} {
  fail "usage: chains.tcl NETLIST CHAINS \[BLOCK_MASTER BLOCK_CHAIN_FILE\]"
}

# A hardened block (the slice at the top) is passed through with the lengths
# and inversions of its own chains, as this script printed them for the block
set block_chains {}
if {$block_master ne ""} {
  set channel [open $block_file]
  foreach line [split [read $channel] "\n"] {
    foreach {- chain key value} [regexp -all -inline {\+chain(\d+)_(length|inverts)=(\d+)} $line] {
      dict set block_chains $chain $key $value
    }
  }
  close $channel
  if {[dict size $block_chains] == 0} {
    fail "no chains in $block_file"
  }
}

# Net names lose the space that ends an escaped identifier
proc net_name { text } {
  return [string trim $text]
}

# Splits a pin's connection into bits, most significant first
proc connection_bits { text } {
  set text [string trim $text]
  if {[string match "\{*\}" $text]} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ","] {
      lappend bits [net_name $part]
    }
    return $bits
  }
  return [list [net_name $text]]
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Instances, pins and the sinks of every net
set masters {}
set pins {}
set sinks {}
set port_of_net {}
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^assign (\S+) = (\\\S+ ?|\S+)$} $statement -> left right]} {
    dict lappend sinks [net_name $right] [list port [net_name $left]]
    continue
  }
  if {[regexp {^output (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> high low port]} {
    if {$high eq ""} {
      dict lappend sinks $port [list port $port]
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict lappend sinks "$port\[$bit\]" [list port "$port\[$bit\]"]
      }
    }
    continue
  }
  if {[regexp {^(module|endmodule|input|output|inout|wire)\M} $statement]} {
    set statement [regsub {^endmodule ?} $statement ""]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire)\M} $statement]} {
      continue
    }
  }
  if {![regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master instance connections]} {
    continue
  }
  set instance [net_name $instance]
  dict set masters $instance $master
  foreach {- pin connection} [regexp -all -inline {\.(\w+)\(((?:\{[^\}]*\})|[^()]*)\)} $connections] {
    set bits [connection_bits $connection]
    set width [llength $bits]
    set index [expr {$width - 1}]
    foreach bit $bits {
      set pin_name [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
      dict set pins $instance $pin_name $bit
      dict lappend sinks $bit [list pin $instance $pin_name]
      incr index -1
    }
  }
}

# Block pins may come bit by bit as well as whole buses
proc pin_net { instance pin } {
  global pins
  if {[dict exists $pins $instance $pin]} {
    return [dict get $pins $instance $pin]
  }
  return ""
}

proc is_scan_flop { master } {
  return [string match SDFH* $master]
}

proc is_latch { master } {
  return [regexp {^D[HL]Lx} $master]
}

# The next element of a chain from a net: the SI of a scan flop, a block's
# scan input or a scan output port, found through buffers, inverters and
# lockup latches. A latch passes its bit on within the cycle, so it adds no
# shift stage and is only counted.
proc next_elements { net } {
  global sinks masters latches_passed
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverts
    set queue [lrange $queue 1 end]
    if {![dict exists $sinks $current]} {
      continue
    }
    foreach sink [dict get $sinks $current] {
      if {[lindex $sink 0] eq "port"} {
        if {[string match "scan_out\\\[*" [lindex $sink 1]]} {
          lappend found [list port [lindex $sink 1] $inverts]
        }
        continue
      }
      lassign $sink - instance pin
      set master [dict get $masters $instance]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $instance $inverts]
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> chain] && ![is_scan_flop $master]} {
        lappend found [list block $instance $inverts $chain]
      } elseif {([regexp {^(BUF|HB|INV)} $master] && $pin eq "A") || ([is_latch $master] && $pin eq "D")} {
        if {[is_latch $master]} {
          lappend latches_passed $instance
        }
        set output [pin_net $instance [expr {[is_latch $master] ? "Q" : "Y"}]]
        if {$output ne "" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue [list $output [expr {$inverts ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Trace every chain
set on_chain {}
set block_passes {}
set results {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inverts 0
  set steps 0
  set latches_passed {}
  while {1} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] continuations after $length flops from net $net ($next)"
    }
    lassign [lindex $next 0] kind name path_inverts block_chain
    set inverts [expr {$inverts ^ $path_inverts}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on port $name"
      }
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $on_chain $name]} {
        fail "chain $chain: flop $name is already on chain [dict get $on_chain $name]"
      }
      dict set on_chain $name $chain
      incr length
      set inverts [expr {$inverts ^ 1}]
      set net [pin_net $name QN]
    } else {
      if {[dict get $masters $name] ne $block_master} {
        fail "chain $chain enters $name ([dict get $masters $name]), which is not a known block"
      }
      if {![dict exists $block_chains $block_chain]} {
        fail "chain $chain enters chain $block_chain of $name, which the block file does not list"
      }
      dict lappend block_passes "$name $block_chain" $chain
      incr length [dict get $block_chains $block_chain length]
      set inverts [expr {$inverts ^ [dict get $block_chains $block_chain inverts]}]
      set net [pin_net $name "scan_out\[$block_chain\]"]
    }
    if {$net eq ""} {
      fail "chain $chain stops at $name, whose output is not connected"
    }
    if {[incr steps] > [dict size $masters]} {
      fail "chain $chain loops"
    }
  }
  lappend results $chain $length $inverts [llength $latches_passed]
}

# Every scan flop on a chain, and every chain of every block passed once
set scan_flops 0
foreach {instance master} $masters {
  if {[is_scan_flop $master]} {
    incr scan_flops
    if {![dict exists $on_chain $instance]} {
      fail "scan flop $instance is on no chain"
    }
  }
}
if {$block_master ne ""} {
  set blocks 0
  foreach {instance master} $masters {
    if {$master eq $block_master} {
      incr blocks
      dict for {block_chain -} $block_chains {
        set passes [expr {[dict exists $block_passes "$instance $block_chain"] ? [llength [dict get $block_passes "$instance $block_chain"]] : 0}]
        if {$passes != 1} {
          fail "chain $block_chain of $instance is passed $passes times"
        }
      }
    }
  }
  puts stderr "scan chains: $blocks blocks of $block_master, each with [dict size $block_chains] chains"
}

# One line a chain for the testbench's plusargs
set total 0
set latches 0
foreach {chain length inverts chain_latches} $results {
  puts "+chain${chain}_length=$length +chain${chain}_inverts=$inverts"
  set through ""
  if {$chain_latches == 1} {
    set through " and a lockup latch"
  } elseif {$chain_latches > 1} {
    set through " and $chain_latches lockup latches"
  }
  puts stderr "scan chains: chain $chain has $length flops$through, [expr {$inverts ? {inverted} : {not inverted}}] at its output"
  incr total $length
  incr latches $chain_latches
}
puts stderr "scan chains: $scan_flops scan flops of the netlist, $total flops and $latches lockup latches on $chain_count chains"
