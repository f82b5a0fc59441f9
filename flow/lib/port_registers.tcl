# Port registers of the top by the netlist: the flops on clk reached from a
# port through buffers and logic, as sign-off's port skew takes them, and the
# clock port at the root of a clock net. Needs clock_branches.tcl.

# Ports whose registers are not held to the mean arrival
set ::port_register_excluded {clk ring_clk rst_n ring_rst_n scan_en test_mode ring_in* ring_out*}

# Registers reached from a port through buffers and logic, by the netlist
proc port_registers_of { term depth } {
  set found {}
  set nets [list [$term getNet]]
  set seen [dict create]
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The clock port at the root of a clock net, through buffers and gates; with
# at_gate, the first clock gate above the net if there is one
proc clock_root { net {at_gate 0} } {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {$at_gate && [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[clock_input $inst] getNet]
  }
  return ""
}

# Port registers (in the dict registers) below a clock gate, through buffers
proc port_registers_below { gate registers } {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Name to instance of every port register on clk, through at most depth
# cells (the tree step takes 6)
proc top_port_registers { {depth 6} } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach term [$block getBTerms] {
    set skip [expr {[$term getSigType] in {POWER GROUND}}]
    foreach pattern $::port_register_excluded {
      if {[string match $pattern [$term getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    foreach inst [port_registers_of $term $depth] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  return $registers
}

