# Scan insertion by odb: flop swap after the floorplan, stitching by location after placement

# ASAP7 has no scan twin of DFFHQx4, so synthesis maps to DFFHQN and each
# one is replaced here by the SDFH of the same drive. SDFH with SE low is
# the same function (QN is the inverted D), so only SE and SI are new.
proc scan_swap_flops { scan_enable } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain] > 0} {
    utl::error FLW 7020 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::info FLW 7021 "Swapped $swapped flops to SDFH."
}

# Scan flops clocked from a clock port, through clock gates and buffers
proc scan_flops_of_clock { clock_port } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $clock_port] getNet]]
  set flops {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|CKBUF|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along horizontal bands, alternating direction from band to band
proc scan_serpentine { insts band_um } {
  set band [expr {int($band_um * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Threads SI through members from the source net, and moves the output port
# onto the last QN. A chain must not end on a synchronizer's first stage,
# whose output would then be a path from an asynchronous input to a port,
# so the last flop that is not one moves to the end. Synchronizers sit
# side by side (the ring node has 32), so that can be several places back.
proc scan_connect_chain { source members out_port } {
  set block [ord::get_db_block]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 7032 "Chain to $out_port holds only synchronizer first stages."
  }
  set last [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $last]]

  set previous $source
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # What drove the port before (a tie cell in the RTL's scan outputs) goes if nothing else uses it
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && $old_net ne $source && [llength [$old_net getBTerms]] == 0} {
    set ties {}
    set others 0
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
  utl::info FLW 7031 "Scan chain to $out_port: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The scan flop whose QN reaches a net, through buffers and inverters, or ""
proc scan_launching_flop { net } {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Lockup latches on every hop where a stitched chain passes from the flops of
# one clock port to those of another. The latch is transparent while the
# launching clock is low, so it holds the launched bit through the high half
# of the next cycle. The hop then tolerates about half a period of skew
# between the two trees either way, and the latch is no shift stage of its own.
proc scan_lockup_latches { clock_ports } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set clock_of [dict create]
  foreach port $clock_ports {
    foreach flop [scan_flops_of_clock $port] {
      dict set clock_of $flop $port
    }
  }

  set inserted 0
  foreach capture [scan_flops] {
    set si [$capture findITerm SI]
    set si_net [$si getNet]
    set launch [scan_launching_flop $si_net]
    if {$launch eq ""} {
      continue
    }
    foreach flop [list $launch $capture] {
      if {![dict exists $clock_of $flop]} {
        utl::error FLW 7040 "Scan flop [$flop getName] is clocked from none of $clock_ports."
      }
    }
    set launch_clock [dict get $clock_of $launch]
    set capture_clock [dict get $clock_of $capture]
    if {$launch_clock eq $capture_clock} {
      continue
    }

    # Same threshold voltage as the capturing flop
    regexp {_ASAP7_75t_(L|R|SL)$} [[$capture getMaster] getName] -> vt
    set master [$db findMaster DLLx1_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 7041 "No DLLx1_ASAP7_75t_$vt master for the lockup latch."
    }
    set name "scan_lockup_$inserted"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_q] ne "NULL"} {
      append name _
    }
    set latch [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $si_net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output_net
    $si disconnect
    $si connect $output_net

    # Beside the launching flop, whose clock net it shares, for detailed
    # placement to legalize. By the capturing flop its clock pin would hang
    # on a long wire from the launching leaf once the tree is built.
    lassign [$launch getLocation] x y
    $latch setOrient [$launch getOrient]
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    set group [$launch getGroup]
    if {$group ne "NULL"} {
      $group addInst $latch
    }

    utl::info FLW 7042 "Lockup latch $name from [$launch getName] ($launch_clock) to [$capture getName] ($capture_clock)."
    incr inserted
  }
  utl::info FLW 7043 "Inserted $inserted lockup latches."
  return $inserted
}
