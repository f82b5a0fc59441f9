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
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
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

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders every scan flop along horizontal bands, alternating direction from
# band to band, and cuts that path into equal chains. A chain must not end on
# a synchronizer's first stage (its output would become a scan port path
# from an asynchronous input), so such a flop is moved one place back.
proc scan_stitch { chain_count in_pattern out_pattern {band_um 4.0} } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {int($band_um * $dbu)}]

  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set path {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend path [lindex $entry 2]
  }
  set total [llength $path]
  if {$total < $chain_count} {
    utl::error FLW 7030 "Only $total scan flops for $chain_count chains."
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $path $first $last]
    set tail [lindex $members end]
    if {[string match *first_stage* [$tail getName]]} {
      set members [lreplace $members end-1 end $tail [lindex $members end-1]]
    }

    set in_term [$block findBTerm [format $in_pattern $chain]]
    set out_term [$block findBTerm [format $out_pattern $chain]]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [format $in_pattern $chain]]
      $in_term connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties the scan outputs low; drop the tie cell with its net
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $previous
    utl::info FLW 7031 "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]."
  }
}
