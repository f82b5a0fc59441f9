# Bus plan of ganymede_atu from its database, written as an RST table (OpenROAD, standalone)

suppress_msg 1212

set failures {}

proc fail { reason } {
  upvar #0 failures failures
  lappend failures $reason
}

proc finish { } {
  upvar #0 failures failures
  foreach reason $failures {
    puts "BUS-PLAN FAIL: $reason"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  exit 0
}

proc stop { reason } {
  fail $reason
  finish
}

proc setting { name } {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc require_file { what path } {
  if {$path eq "" || ![file readable $path]} {
    stop "$what not found ($path)"
  }
}

# Buses
# from and to are ports, slice pins or a block of the top; returns are slice
# pins that run against the bus (readies, done flags). bits counts the ports,
# or the pins of one slice. follow names the register pin that a bit enters.
set buses [dict create]
proc bus { name body } {
  upvar #0 buses buses
  dict set buses $name [dict merge {returns {} follow D stages 16} $body]
}

bus pass_through {
  title "pass-through"
  bits {ports {pt_in_valid pt_in_data*}}
  from {ports {pt_in_valid pt_in_data*}}
  to {ports {pt_out_valid pt_out_data*}}
}
bus ingress_fanout {
  title "ingress fanout"
  bits {slices {lookup0_* lookup1_* lookup_ready}}
  from {block u_ingress}
  to {slices {lookup0_* lookup1_*}}
  returns {lookup_ready}
}
bus line_broadcast {
  title "line broadcast"
  bits {slices {fill_*}}
  from {block u_walker}
  to {slices {fill_valid fill_entry* fill_err fill_data*}}
  returns {fill_ready}
}
bus egress {
  title "egress crossbar"
  bits {slices {xlat_*}}
  from {slices {xlat_valid xlat_hdr*}}
  to {ports {ch*_valid ch*_hdr*}}
  returns {xlat_ready}
}
bus miss {
  title "miss requests"
  bits {slices {miss_*}}
  from {slices {miss_valid miss_entry* miss_host* miss_line*}}
  to {block u_walker}
  returns {miss_ready}
}
bus error {
  title "error merge"
  bits {slices {error_*}}
  from {slices {error_valid error_hdr*}}
  to {block u_error_merge}
  returns {error_ready}
}
bus scan_in {
  title "scan in"
  bits {ports {scan_in*}}
  from {ports {scan_in*}}
  to {slices {scan_in[0] scan_in[2]}}
  follow {SI D}
  stages 4000
}
bus scan_out {
  title "scan out"
  bits {ports {scan_out*}}
  from {slices {scan_out[1] scan_out[3]}}
  to {ports {scan_out*}}
  follow {SI D}
  stages 4000
}
bus ring {
  title "ring"
  bits {ports {ring_in*}}
  from {ports {ring_in*}}
  to {ports {ring_out*}}
}
bus reset {
  title "reset"
  bits {ports {rst_n}}
  from {ports {rst_n}}
  to {slices {rst_n}}
}
bus sweep {
  title "sweep"
  bits {slices {sweep_*}}
  from {block u_config}
  to {slices {sweep_valid sweep_host*}}
  returns {sweep_done sweep_busy*}
}

# Layers whose use in the spine is tabled
set spine_layers {M2 M3 M4 M5 M6 M7}

# A test case can change the buses or the layers before the database is read
if {[info exists ::env(BUS_EDITS)] && $::env(BUS_EDITS) ne ""} {
  require_file "bus edits" $::env(BUS_EDITS)
  source $::env(BUS_EDITS)
}

# Inputs
set out_table [setting BUS_TABLE]
set odb [setting BUS_ODB]
require_file "database" $odb
set spef [expr {[info exists ::env(BUS_SPEF)] ? $::env(BUS_SPEF) : ""}]
set platform [setting BUS_PLATFORM_DIR]
foreach corner {ss ff} {
  set liberty($corner) [setting BUS_LIBERTY_[string toupper $corner]]
  if {[llength $liberty($corner)] == 0} {
    stop "no Liberty given for $corner"
  }
  foreach path $liberty($corner) {
    require_file "Liberty" $path
  }
}
set constraints [setting BUS_SDC]
if {[llength $constraints] == 0} {
  stop "no constraints given"
}
foreach path $constraints {
  require_file "constraints" $path
}

# Libraries by corner, then the database
define_corners ss ff
foreach corner {ss ff} {
  foreach path $liberty($corner) {
    if {![read_liberty -corner $corner $path]} {
      stop "Liberty $path could not be read"
    }
  }
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ganymede_atu"} {
  stop "$odb does not hold ganymede_atu"
}
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Slices, rows and tracks
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atu_slice"} {
    lappend slices $inst
  }
}
set slices [lmap pair [lsort -dictionary -index 0 [lmap inst $slices {list [$inst getName] $inst}]] {lindex $pair 1}]
if {[llength $slices] != 8} {
  stop "[llength $slices] atu_slice instances, 8 expected"
}
foreach inst $slices {
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# A pin at the slice edge is not over the slice, so the interior is the
# outline less 1 um on every side.
set margin [expr {round(1.0 * $dbu)}]
foreach inst $slices {
  set box [$inst getBBox]
  set name [$inst getName]
  set interior($name) [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                         [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  set row($name) [expr {[$box yMin] > $die_middle ? "north" : "south"}]
  set row_height($row($name)) [expr {[$box yMax] - [$box yMin]}]
  set column_width [expr {[$box xMax] - [$box xMin]}]
}
set m6_pitch [[$tech findLayer M6] getPitch]
set m7_pitch [[$tech findLayer M7] getPitch]
foreach side {north south} {
  set m6_tracks($side) [expr {$row_height($side) / $m6_pitch}]
}
set m7_tracks [expr {$column_width / $m7_pitch}]

# Spine: between the two rows, over the whole die width
set row_edges [dict create north {} south {}]
foreach inst $slices {
  set box [$inst getBBox]
  dict lappend row_edges $row([$inst getName]) [expr {$row([$inst getName]) eq "north" ? [$box yMin] : [$box yMax]}]
}
if {[llength [dict get $row_edges north]] == 0 || [llength [dict get $row_edges south]] == 0} {
  stop "spine: the slices do not form two rows"
}
set die [$block getDieArea]
set spine [list [$die xMin] [tcl::mathfunc::max {*}[dict get $row_edges south]] \
             [$die xMax] [tcl::mathfunc::min {*}[dict get $row_edges north]]]
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
if {$spine_y1 <= $spine_y0} {
  stop "spine: the slice rows overlap"
}

# The cut through the channel west of column 3
set column_edges [dict create]
foreach inst $slices {
  set box [$inst getBBox]
  dict set column_edges [$box xMin] [$box xMax]
}
set column_left [lsort -integer [dict keys $column_edges]]
if {[llength $column_left] < 4} {
  stop "spine: [llength $column_left] slice columns, 4 expected"
}
set channel_x [expr {([dict get $column_edges [lindex $column_left 2]] + [lindex $column_left 3]) / 2}]

# Tracks of each layer across the spine, from the track grid. M2's grid is
# not at its pitch (7 tracks a 270 nm row), so the pitch would overstate it.
foreach name $spine_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    stop "spine: no routing layer $name in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "spine: $name has no tracks in the database"
  }
  set preferred($name) [$layer getDirection]
  switch $preferred($name) {
    HORIZONTAL {
      set axis Y
      set across [list $spine_y0 $spine_y1]
    }
    VERTICAL {
      set axis X
      set across [list $spine_x0 $spine_x1]
    }
    default {
      stop "spine: $name has no preferred direction"
    }
  }
  set positions {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatterns$axis]} {incr pattern} {
    lassign [$grid getGridPattern$axis $pattern] origin count step
    for {set index 0} {$index < $count} {incr index} {
      set position [expr {$origin + $index * $step}]
      if {$position >= [lindex $across 0] && $position < [lindex $across 1]} {
        lappend positions $position
      }
    }
  }
  if {[llength $positions] == 0} {
    stop "spine: $name has no track in the spine"
  }
  set spine_tracks($name) [lsort -integer -unique $positions]
  set keep_out($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# Netlist queries
proc block_of { name } {
  set path {}
  foreach part [split $name .] {
    lappend path $part
    if {[string match u_* $part]} {
      return [join $path .]
    }
  }
  return top
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_inputs { master } {
  upvar #0 input_count input_count
  set name [$master getName]
  if {![info exists input_count($name)]} {
    set input_count($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr input_count($name)
      }
    }
  }
  return $input_count($name)
}

proc signal_net { net } {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Brackets in a pattern are literal, so that scan_in[0] names one pin
proc name_matches { pattern name } {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc ports_matching { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[name_matches $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc slice_pins_matching { slice patterns } {
  set found {}
  foreach iterm [$slice getITerms] {
    foreach pattern $patterns {
      if {[name_matches $pattern [[$iterm getMTerm] getName]]} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

proc pattern_hits { patterns objects name_command } {
  set hits {}
  foreach pattern $patterns {
    set count 0
    foreach object $objects {
      if {[name_matches $pattern [{*}$name_command $object]]} {
        incr count
      }
    }
    lappend hits $pattern $count
  }
  return $hits
}

# Walk from nets through combinational cells to the next registers, slice
# pins or ports. Forward enters a register only by a follow pin; backward
# leaves one only from one. A scan chain is stitched through buffers and
# inverters only, so on SI the walk does not enter other logic. Returns
# registers, pins, ports and the nets passed.
proc trace { direction nets follow } {
  set chain [expr {"SI" in $follow}]
  set registers [dict create]
  set pins {}
  set ports {}
  set seen [dict create]
  set queue $nets
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {![signal_net $net] || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        lappend pins $iterm
      } elseif {[$master isSequential]} {
        if {$direction eq "forward" && [[$iterm getMTerm] getName] ni $follow} {
          continue
        }
        dict set registers $inst 1
      } else {
        set want [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
        set next {}
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq $want && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
        if {$chain && [signal_inputs $master] != 1} {
          continue
        }
        lappend queue {*}$next
      }
    }
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
        lappend ports $bterm
      }
    }
  }
  return [dict create registers [dict keys $registers] pins $pins ports $ports nets [dict keys $seen]]
}

# Nets that a register launches on, or takes its bus bit from
proc launch_nets { registers } {
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc capture_nets { registers follow } {
  set nets {}
  foreach inst $registers {
    foreach pin $follow {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
        break
      }
    }
  }
  return $nets
}

proc object_nets { objects } {
  set nets {}
  foreach object $objects {
    lappend nets [$object getNet]
  }
  return $nets
}

# End of a bus as objects: ports, the pins of every slice, or a block (whose
# registers are found by the trace)
proc end_objects { end } {
  upvar #0 slices slices
  lassign $end kind patterns
  switch $kind {
    ports {
      return [ports_matching $patterns]
    }
    slices {
      set found {}
      foreach slice $slices {
        lappend found {*}[slice_pins_matching $slice $patterns]
      }
      return $found
    }
    block {
      return {}
    }
  }
  stop "end kind '$kind' is not ports, slices or block"
}

proc touches { found targets } {
  foreach object [concat [dict get $found pins] [dict get $found ports]] {
    if {[dict exists $targets $object]} {
      return 1
    }
  }
  return 0
}

# Stations between two ends given as pins: registers at forward level f and
# backward level b lie on a shortest register path when f + b is the depth
# at which the far end is first reached. Scan chains differ in length, so
# there every register reached from both ends is a station.
proc stations_between { start_nets target_objects back_start_nets source_objects follow max_levels } {
  set chain [expr {"SI" in $follow}]
  set targets [dict create]
  foreach object $target_objects {
    dict set targets $object 1
  }
  set sources [dict create]
  foreach object $source_objects {
    dict set sources $object 1
  }

  set forward [dict create]
  set nets $start_nets
  set depth 0
  for {set level 1} {$level <= $max_levels} {incr level} {
    set found [trace forward $nets $follow]
    if {[touches $found $targets] && $depth == 0} {
      set depth $level
      if {!$chain} {
        break
      }
    }
    set fresh {}
    foreach inst [dict get $found registers] {
      if {![dict exists $forward $inst]} {
        dict set forward $inst $level
        lappend fresh $inst
      }
    }
    if {[llength $fresh] == 0} {
      break
    }
    set nets [launch_nets $fresh]
  }
  if {$depth == 0} {
    return -code error "the far end is not reached within $max_levels register stages"
  }

  set backward [dict create]
  set nets $back_start_nets
  set last [expr {$chain ? $max_levels : $depth - 1}]
  for {set level 1} {$level <= $last} {incr level} {
    set found [trace backward $nets $follow]
    set fresh {}
    foreach inst [dict get $found registers] {
      if {![dict exists $backward $inst]} {
        dict set backward $inst $level
        lappend fresh $inst
      }
    }
    if {[llength $fresh] == 0} {
      break
    }
    set nets [capture_nets $fresh $follow]
  }

  set on_path {}
  dict for {inst level} $forward {
    if {[dict exists $backward $inst] && ($chain || $level + [dict get $backward $inst] == $depth)} {
      lappend on_path [list $inst $level]
    }
  }
  return $on_path
}

# Stations between pins and a block: trace from the pins until a register of
# the block is reached; the registers met before it are stations.
proc stations_to_block { direction start_nets block_pattern follow max_levels } {
  set met [dict create]
  set nets $start_nets
  for {set level 1} {$level <= $max_levels} {incr level} {
    set found [trace $direction $nets $follow]
    set fresh {}
    set ends {}
    foreach inst [dict get $found registers] {
      if {[dict exists $met $inst]} {
        continue
      }
      if {[string match $block_pattern [block_of [$inst getName]]]} {
        lappend ends $inst
      } else {
        lappend fresh $inst
      }
    }
    if {[llength $ends] > 0} {
      set stations {}
      dict for {inst inst_level} $met {
        lappend stations [list $inst $inst_level]
      }
      return [list $stations $ends $level]
    }
    if {[llength $fresh] == 0} {
      break
    }
    foreach inst $fresh {
      dict set met $inst $level
    }
    set nets [expr {$direction eq "forward" ? [launch_nets $fresh] : [capture_nets $fresh $follow]}]
  }
  return -code error "no register of $block_pattern is reached within $max_levels register stages"
}

# Station name for a block: indices of generate loops folded, so that the
# four column merges form one station
proc station_name { block } {
  regsub -all {\\?\[[0-9]+\\?\]} $block {[*]} folded
  return $folded
}

proc end_point { end objects } {
  lassign $end kind patterns
  switch $kind {
    ports {
      return [dict create label pins kind ports objects $objects]
    }
    slices {
      return [dict create label slices kind slices objects $objects]
    }
    block {
      return [dict create label $patterns kind registers objects $objects]
    }
  }
}

proc group_digits { number } {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} grouped
  return $grouped
}

# Width, ends and stations of every bus
dict for {name spec} $buses {
  set chain_blocks [dict create]
  set follow [dict get $spec follow]
  set stages [dict get $spec stages]

  # Width by name patterns
  lassign [dict get $spec bits] kind patterns
  if {$kind eq "ports"} {
    set objects [ports_matching $patterns]
    set hits [pattern_hits $patterns [$block getBTerms] {apply {{bterm} {$bterm getName}}}]
    set unit ""
  } else {
    set objects [slice_pins_matching [lindex $slices 0] $patterns]
    set hits [pattern_hits $patterns [[lindex $slices 0] getITerms] {apply {{iterm} {[$iterm getMTerm] getName}}}]
    set unit " a slice"
  }
  foreach {pattern count} $hits {
    if {$count == 0} {
      fail "$name: pattern '$pattern' matches no [expr {$kind eq "ports" ? "port" : "slice pin"}]"
    }
  }
  set bits [llength $objects]
  if {$bits == 0} {
    fail "$name: bus has zero bits"
    continue
  }
  dict set buses $name width "$bits$unit"

  # Ends
  set from [dict get $spec from]
  set to [dict get $spec to]
  set from_objects [end_objects $from]
  set to_objects [end_objects $to]
  foreach end [list $from $to] objects [list $from_objects $to_objects] side {from to} {
    if {[lindex $end 0] ne "block" && [llength $objects] == 0} {
      fail "$name: the $side end ([lindex $end 1]) matches nothing"
    }
  }
  if {([lindex $from 0] ne "block" && [llength $from_objects] == 0)
      || ([lindex $to 0] ne "block" && [llength $to_objects] == 0)} {
    continue
  }

  # Stations, ordered from the from end
  if {[catch {
    if {[lindex $from 0] eq "block"} {
      lassign [stations_to_block backward [object_nets $to_objects] [lindex $from 1] $follow $stages] \
        stations ends depth
      set ordered {}
      foreach pair $stations {
        lappend ordered [list [lindex $pair 0] [expr {$depth - [lindex $pair 1]}]]
      }
      set stations $ordered
      set from_objects $ends
    } elseif {[lindex $to 0] eq "block"} {
      lassign [stations_to_block forward [object_nets $from_objects] [lindex $to 1] $follow $stages] \
        stations ends depth
      set to_objects $ends
    } else {
      set stations [stations_between [object_nets $from_objects] $to_objects \
                      [object_nets $to_objects] $from_objects $follow $stages]
    }
  } message]} {
    fail "$name: $message"
    continue
  }

  # Group the station registers by block, in bus order. The top's flops
  # of a scan chain form one station.
  set groups [dict create]
  foreach pair [lsort -integer -index 1 $stations] {
    lassign $pair inst level
    set station [station_name [block_of [$inst getName]]]
    if {"SI" in $follow} {
      dict set chain_blocks $station 1
      set station "top flops"
    }
    dict lappend groups $station $inst
  }
  set route [list [end_point $from $from_objects]]
  set names {}
  dict for {station insts} $groups {
    lappend route [dict create label $station kind registers objects $insts]
    set count [llength $insts]
    if {$station eq "top flops"} {
      lappend names "[group_digits $count] top flops in [dict size $chain_blocks] blocks"
    } else {
      lappend names "$station ([group_digits $count])"
    }
  }
  lappend route [end_point $to $to_objects]
  dict set buses $name route $route
  dict set buses $name stations [expr {[llength $names] ? [join $names ", "] : "none"}]
  puts [format "%-15s %-14s %s" $name "$bits$unit" [dict get $buses $name stations]]
}
if {[llength $failures] > 0} {
  finish
}

# Segments: end to station, station to station, station to end, with one
# branch for each slice where an end is the slices. A branch also carries
# the slice's pins that run against the bus.
proc slice_objects { objects slice } {
  return [lmap iterm $objects {expr {[$iterm getInst] eq $slice ? $iterm : [continue]}}]
}

dict for {name spec} $buses {
  set route [dict get $spec route]
  set segments {}
  for {set index 0} {$index < [llength $route] - 1} {incr index} {
    set from [lindex $route $index]
    set to [lindex $route $index+1]
    if {[dict get $from kind] eq "slices" || [dict get $to kind] eq "slices"} {
      foreach slice $slices {
        set slice_name [$slice getName]
        set returns [slice_pins_matching $slice [dict get $spec returns]]
        if {[dict get $from kind] eq "slices"} {
          set branch_from [dict create label $slice_name kind pins objects [slice_objects [dict get $from objects] $slice]]
          set branch_to $to
        } else {
          set branch_from $from
          set branch_to [dict create label $slice_name kind pins objects [slice_objects [dict get $to objects] $slice]]
        }
        lappend segments [dict create from $branch_from to $branch_to returns $returns]
      }
    } else {
      lappend segments [dict create from $from to $to returns {}]
    }
  }
  dict set buses $name segments $segments
}

# Nets of a segment: those on a path from its start to its end, found by
# tracing one register stage forward from the start and back from the end
proc launch_of { point } {
  switch [dict get $point kind] {
    registers {
      return [launch_nets [dict get $point objects]]
    }
    default {
      return [object_nets [dict get $point objects]]
    }
  }
}

proc capture_of { point follow } {
  switch [dict get $point kind] {
    registers {
      return [capture_nets [dict get $point objects] $follow]
    }
    default {
      return [object_nets [dict get $point objects]]
    }
  }
}

dict for {name spec} $buses {
  set follow [dict get $spec follow]
  set bus_nets [dict create]
  set segments {}
  foreach segment [dict get $spec segments] {
    set forward [dict get [trace forward [launch_of [dict get $segment from]] $follow] nets]
    set backward [dict create]
    foreach net [dict get [trace backward [capture_of [dict get $segment to] $follow] $follow] nets] {
      dict set backward $net 1
    }
    set nets [lmap net $forward {expr {[dict exists $backward $net] ? $net : [continue]}}]
    foreach iterm [dict get $segment returns] {
      set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "forward" : "backward"}]
      lappend nets {*}[dict get [trace $direction [list [$iterm getNet]] D] nets]
    }
    if {[llength $nets] == 0} {
      fail "$name: no net joins [dict get $segment from label] to [dict get $segment to label]"
    }
    foreach net $nets {
      dict set bus_nets $net 1
    }
    dict set segment nets [llength $nets]
    lappend segments $segment
  }
  dict set buses $name segments $segments
  dict set buses $name nets [dict keys $bus_nets]
}

# Wiring: detailed routes where the database has them, else the global route
# guides, else only the pins of each net
set routing none
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routing wires
    break
  }
  if {$routing eq "none" && [llength [$net getGuides]] > 0} {
    set routing guides
  }
}

proc overlaps { box area } {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  return [expr {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1}]
}

# Pieces of a net as {layer length box}
proc net_pieces { net } {
  upvar #0 routing routing
  set pieces {}
  if {$routing eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$previous ne {}} {
          lassign $previous px py
          set box [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
          lappend pieces [list [[$decoder getLayer] getName] [expr {abs($x - $px) + abs($y - $py)}] $box]
        }
        set previous [list $x $y]
      }
    }
  } elseif {$routing eq "guides"} {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set rect [$guide getBox]
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set length [expr {[$layer getDirection] eq "HORIZONTAL" ? [$rect dx] : [$rect dy]}]
      lappend pieces [list [$layer getName] $length $box]
    }
  } else {
    # Before routing the pins' box stands for the wire: a box that is wider
    # than tall will cross a slice on M6, a taller one on M7.
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set rect [$iterm getBBox]
      lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
      lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set rect [$bterm getBBox]
      lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
      lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      lassign $box x0 y0 x1 y1
      lappend pieces [list [expr {$x1 - $x0 >= $y1 - $y0 ? "M6" : "M7"}] 0 $box]
    }
  }
  return $pieces
}

# Length by layer, and the wires that cross the middle of each slice: M6
# across its vertical centre line, M7 across its horizontal one. Each such
# wire takes one track over the slice.
proc crosses_middle { layer box slice_name } {
  upvar #0 interior interior
  lassign $box x0 y0 x1 y1
  lassign $interior($slice_name) ix0 iy0 ix1 iy1
  set middle_x [expr {($ix0 + $ix1) / 2}]
  set middle_y [expr {($iy0 + $iy1) / 2}]
  if {$layer eq "M6"} {
    return [expr {$x0 <= $middle_x && $middle_x < $x1 && $y0 >= $iy0 && $y1 <= $iy1}]
  }
  if {$layer eq "M7"} {
    return [expr {$y0 <= $middle_y && $middle_y < $y1 && $x0 >= $ix0 && $x1 <= $ix1}]
  }
  return 0
}

set layers_used [dict create]
dict for {name spec} $buses {
  set length [dict create]
  set use [dict create]
  foreach layer {M6 M7} {
    foreach slice $slices {
      dict set use $layer [$slice getName] 0
    }
  }
  set over_nets 0
  foreach net [dict get $spec nets] {
    set crossed 0
    foreach piece [net_pieces $net] {
      lassign $piece layer piece_length box
      dict incr length $layer $piece_length
      foreach slice $slices {
        set slice_name [$slice getName]
        if {[overlaps $box $interior($slice_name)]} {
          set crossed 1
        }
        if {[crosses_middle $layer $box $slice_name]} {
          dict set use $layer $slice_name [expr {[dict get $use $layer $slice_name] + 1}]
        }
      }
    }
    incr over_nets $crossed
  }
  dict for {layer value} $length {
    dict set layers_used $layer 1
  }
  dict set buses $name length $length
  dict set buses $name over_nets $over_nets
  dict set buses $name use $use
}

# Spine use: wires in the preferred direction of every net but power and
# ground (clocks included), clipped to the spine. Wrong-way jogs, vias and
# patches are not counted, and a wire takes one track whatever its width.
proc tracks_between { name low high } {
  upvar #0 spine_tracks spine_tracks
  set first [expr {[lsearch -sorted -integer -bisect $spine_tracks($name) $low] + 1}]
  set last [lsearch -sorted -integer -bisect $spine_tracks($name) [expr {$high - 1}]]
  return [list $first $last]
}

# A box along its layer: start, end, position across, length inside the
# spine, and the spine's edges across
proc along_spine { name box } {
  upvar #0 preferred preferred spine spine
  lassign $box x0 y0 x1 y1
  lassign $spine sx0 sy0 sx1 sy1
  if {$preferred($name) eq "HORIZONTAL"} {
    return [list $x0 $x1 [expr {($y0 + $y1) / 2}] [expr {max(0, min($x1, $sx1) - max($x0, $sx0))}] $sy0 $sy1]
  }
  return [list $y0 $y1 [expr {($x0 + $x1) / 2}] [expr {max(0, min($y1, $sy1) - max($y0, $sy0))}] $sx0 $sx1]
}

set broadcast_nets [dict create]
foreach net [dict get $buses line_broadcast nets] {
  dict set broadcast_nets $net 1
}
foreach name $spine_layers {
  set spine_signal($name) 0
  set spine_power($name) 0
  set spine_wires($name) {}
  set spine_straps($name) {}
}
if {$routing ne "none"} {
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set broadcast [dict exists $broadcast_nets $net]
    foreach piece [net_pieces $net] {
      lassign $piece name length box
      if {![info exists preferred($name)]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set horizontal [expr {$preferred($name) eq "HORIZONTAL"}]
      if {$routing eq "wires" && ($horizontal ? $y0 != $y1 || $x0 == $x1 : $x0 != $x1 || $y0 == $y1)} {
        continue
      }
      lassign [along_spine $name $box] from to position inside low high
      if {$inside == 0 || $position < $low || $position >= $high} {
        continue
      }
      set spine_signal($name) [expr {$spine_signal($name) + $inside}]
      if {$horizontal} {
        lappend spine_wires($name) [list $from $to $broadcast]
      }
    }
  }
}

# Power takes every track closer to a shape than the layer's spacing plus
# half its width
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {![info exists preferred($name)]} {
        continue
      }
      lassign [along_spine $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] from to position inside
      set half_across [expr {$preferred($name) eq "HORIZONTAL" ? [$box yMax] - $position : [$box xMax] - $position}]
      lassign [tracks_between $name [expr {$position - $half_across - $keep_out($name)}] \
                 [expr {$position + $half_across + $keep_out($name)}]] first last
      if {$inside == 0 || $last < $first} {
        continue
      }
      set spine_power($name) [expr {$spine_power($name) + $inside * ($last - $first + 1)}]
      if {$preferred($name) eq "HORIZONTAL"} {
        lappend spine_straps($name) [list $from $to $first $last]
      }
    }
  }
}

# Tracks at a north-south cut: those taken by power, and the wires that cross
# it, all of them and those of the line broadcast
proc cut_use { name x } {
  upvar #0 spine_wires spine_wires spine_straps spine_straps
  set taken [dict create]
  foreach strap $spine_straps($name) {
    lassign $strap from to first last
    if {$from < $x && $x < $to} {
      for {set index $first} {$index <= $last} {incr index} {
        dict set taken $index 1
      }
    }
  }
  set signal 0
  set broadcast 0
  foreach wire $spine_wires($name) {
    lassign $wire from to on_broadcast
    if {$from < $x && $x < $to} {
      incr signal
      incr broadcast $on_broadcast
    }
  }
  return [list [dict size $taken] $signal $broadcast]
}

# The x where most wires of a layer cross, by a sweep over the wire ends.
# Ends sort ahead of starts at one x (lsort is stable), so that abutting
# wires do not add.
proc busiest_x { name } {
  upvar #0 spine_wires spine_wires
  set events {}
  foreach wire $spine_wires($name) {
    lassign $wire from to
    lappend events [list $from 1] [list $to -1]
  }
  set events [lsort -integer -index 0 [lsort -integer -index 1 $events]]
  set count 0
  set most -1
  set best {}
  for {set index 0} {$index < [llength $events] - 1} {incr index} {
    lassign [lindex $events $index] x change
    incr count $change
    set next [lindex $events $index+1 0]
    if {$next > $x && $count > $most} {
      set most $count
      set best [expr {($x + $next) / 2}]
    }
  }
  return $best
}

# Timing: the Liberty of each corner is read, so SS setup and FF hold come
# from one session. Clocks are propagated once the database has a clock tree.
set clock_net [[$block findBTerm clk] getNet]
set clock_tree 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm getIoType] eq "INPUT" && [$master getType] ne "BLOCK" && ![$master isSequential]} {
    set clock_tree 1
  }
}
foreach pass [expr {$clock_tree ? {clocks budgets} : {clocks}}] {
  foreach path $constraints {
    read_sdc $path
  }
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
}

if {$spef ne "" && [file readable $spef]} {
  foreach corner {ss ff} {
    if {![read_spef -corner $corner $spef]} {
      stop "$spef does not read"
    }
  }
  set parasitics "extracted (``[file tail $spef]``)"
} else {
  require_file "RC settings" $platform/setRC.tcl
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# STA objects by exact name. Pattern lookups of thousands of names each
# scan the whole netlist.
proc sta_pins { names } {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stop "STA has no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

proc sta_cells { names } {
  set cells {}
  foreach name $names {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
      stop "STA has no instance $name"
    }
    lappend cells $cell
  }
  return $cells
}

proc sta_ports { names } {
  set ports {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      stop "STA has no port $name"
    }
    lappend ports $port
  }
  return $ports
}

# STA options for the start and the end of a segment
proc start_option { point } {
  set objects [dict get $point objects]
  switch [dict get $point kind] {
    ports {
      return [list -from [sta_ports [lmap bterm $objects {$bterm getName}]]]
    }
    registers {
      return [list -from [sta_cells [lmap inst $objects {$inst getName}]]]
    }
    pins {
      return [list -through [sta_pins [lmap iterm $objects {pin_name $iterm}]]]
    }
  }
}

proc end_option { point follow } {
  set objects [dict get $point objects]
  switch [dict get $point kind] {
    ports {
      return [list -to [sta_ports [lmap bterm $objects {$bterm getName}]]]
    }
    registers {
      set names {}
      foreach inst $objects {
        foreach pin $follow {
          if {[$inst findITerm $pin] ne "NULL"} {
            lappend names "[$inst getName]/$pin"
          }
        }
      }
      return [list -to [sta_pins $names]]
    }
    pins {
      return [list -to [sta_pins [lmap iterm $objects {pin_name $iterm}]]]
    }
  }
}

# Worst slack in ps of the paths that the option sets select, or "" if none
proc worst_slack { option_sets delay corner } {
  set worst ""
  foreach options $option_sets {
    if {[catch {find_timing_paths {*}$options -path_delay $delay -scenes $corner \
                  -group_path_count 1 -sort_by_slack} ends]} {
      stop "timing query failed: $ends"
    }
    foreach end $ends {
      set slack [expr {1e12 * [$end slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

dict for {name spec} $buses {
  set follow [dict get $spec follow]
  set segments {}
  foreach segment [dict get $spec segments] {
    set option_sets [list [concat [start_option [dict get $segment from]] [end_option [dict get $segment to] $follow]]]
    foreach iterm [dict get $segment returns] {
      set pin [sta_pins [list [pin_name $iterm]]]
      lappend option_sets [expr {[$iterm getIoType] eq "OUTPUT" ? [list -through $pin] : [list -to $pin]}]
    }
    set setup [worst_slack $option_sets max ss]
    set hold [worst_slack $option_sets min ff]
    if {$setup eq ""} {
      fail "$name: no setup path from [dict get $segment from label] to [dict get $segment to label]"
    }
    dict set segment setup $setup
    dict set segment hold $hold
    lappend segments $segment
  }
  dict set buses $name segments $segments
}
if {[llength $failures] > 0} {
  finish
}

# Table
proc cell { text } {
  if {[string match {*[,"]*} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

proc row { file fields } {
  puts $file "   [join [lmap field $fields {cell $field}] {, }]"
}

proc table { file title header widths } {
  puts $file ".. csv-table:: $title"
  puts $file "   :header: [join [lmap field $header {cell $field}] {, }]"
  puts $file "   :widths: $widths"
  puts $file ""
}

proc slack_text { slack } {
  return [expr {$slack eq "" ? "no path" : [format "%+.1f" $slack]}]
}

proc micron { value } {
  upvar #0 dbu dbu
  return [group_digits [expr {round(double($value) / $dbu)}]]
}

set stage [file rootname [file tail $odb]]
set routing_text [dict get {wires "detailed routing" guides "global route guides" none "not routed"} $routing]
set rows_text [dict get {wires "routed wires" guides "global route guides" none "the pins of each net (not routed)"} $routing]

set sections 0
set temporary $out_table.tmp
set file [open $temporary w]
puts $file ".. Generated by flow/lib/bus_plan.tcl from ``[file tail $odb]``, do not edit. Rebuilt by make bus-plan."
puts $file ""
puts $file "Database ``[file tail $odb]`` ([expr {[info exists ::env(BUS_RUN)] && $::env(BUS_RUN) ne "" ? "run ``$::env(BUS_RUN)``, " : ""}]$routing_text)."
puts $file "Parasitics $parasitics, clocks [expr {$clock_tree ? "propagated" : "ideal (no clock tree yet)"}]."
puts $file "Setup is at SS and hold at FF, in functional mode, in ps."
puts $file ""

# Widths, stations and route
table $file "Buses, route from $rows_text" {bus bits stations route} {14 10 50 26}
dict for {name spec} $buses {
  set total [llength [dict get $spec nets]]
  set over_nets [dict get $spec over_nets]
  if {$over_nets > 0} {
    set route "over the slices ([group_digits $over_nets] of [group_digits $total] nets)"
  } else {
    set route "around the slices ([group_digits $total] nets)"
  }
  row $file [list [dict get $spec title] [dict get $spec width] [dict get $spec stations] $route]
  incr sections
}
puts $file ""

# Layers
set layer_names [lsort -dictionary [dict keys $layers_used]]
if {$routing eq "none"} {
  table $file "Wire length by layer" {bus "wire length"} {14 86}
  dict for {name spec} $buses {
    row $file [list [dict get $spec title] "not routed"]
  }
} else {
  table $file "Wire length by layer, um, from $routing_text" [concat bus $layer_names] \
    [join [concat 14 [lrepeat [llength $layer_names] 8]]]
  dict for {name spec} $buses {
    set fields [list [dict get $spec title]]
    foreach layer $layer_names {
      lappend fields [expr {[dict exists $spec length $layer] ? [micron [dict get $spec length $layer]] : 0}]
    }
    row $file $fields
  }
}
puts $file ""

# M6 and M7 over the slices: the worst slice of each row
proc worst_in_row { use layer side } {
  upvar #0 slices slices row row
  set worst 0
  foreach slice $slices {
    set slice_name [$slice getName]
    if {$row($slice_name) eq $side} {
      set worst [expr {max($worst, [dict get $use $layer $slice_name])}]
    }
  }
  return $worst
}

table $file "M6 and M7 tracks taken over the busiest slice of each row, counted at its middle, from $rows_text" \
  {bus "M6 north" "M6 south" "M7 north" "M7 south"} {14 10 10 10 10}
set total [dict create]
dict for {name spec} $buses {
  set fields [list [dict get $spec title]]
  foreach layer {M6 M7} {
    foreach side {north south} {
      lappend fields [worst_in_row [dict get $spec use] $layer $side]
    }
    foreach slice $slices {
      set slice_name [$slice getName]
      set before [expr {[dict exists $total $layer $slice_name] ? [dict get $total $layer $slice_name] : 0}]
      dict set total $layer $slice_name [expr {$before + [dict get $spec use $layer $slice_name]}]
    }
  }
  row $file $fields
}
set fields {"all buses"}
foreach layer {M6 M7} {
  foreach side {north south} {
    lappend fields [worst_in_row $total $layer $side]
  }
}
row $file $fields
row $file [list "tracks over a slice" [group_digits [expr {int($m6_tracks(north))}]] \
  [group_digits [expr {int($m6_tracks(south))}]] [group_digits [expr {int($m7_tracks)}]] \
  [group_digits [expr {int($m7_tracks)}]]]
puts $file ""

# Spine by layer, then the cut west of column 3 and the busiest x of each
# horizontal layer
proc um { value } {
  upvar #0 dbu dbu
  return [format "%.1f" [expr {double($value) / $dbu}]]
}

proc percent { part whole } {
  return [expr {$whole > 0 ? [format "%.1f" [expr {100.0 * $part / $whole}]] : "no track"}]
}

set spine_total 0
if {$routing eq "none"} {
  table $file "Routing use of the spine" {layer use} {14 86}
  row $file [list [join $spine_layers ", "] "not routed"]
} else {
  table $file "Routing use of the spine by layer (y [um $spine_y0] to [um $spine_y1] um, x [um $spine_x0] to [um $spine_x1] um), from $rows_text" \
    {layer direction tracks "capacity, um" "power, um" "signal, um" "use, %"} {8 12 10 14 14 14 10}
  foreach name $spine_layers {
    set length [expr {$preferred($name) eq "HORIZONTAL" ? $spine_x1 - $spine_x0 : $spine_y1 - $spine_y0}]
    set capacity [expr {[llength $spine_tracks($name)] * $length}]
    row $file [list $name [string tolower $preferred($name)] [group_digits [llength $spine_tracks($name)]] \
      [micron $capacity] [micron $spine_power($name)] [micron $spine_signal($name)] \
      [percent $spine_signal($name) [expr {$capacity - $spine_power($name)}]]]
    set spine_total [expr {$spine_total + $spine_signal($name)}]
  }
  puts $file ""

  table $file "Tracks across a north-south cut of the spine, from $rows_text" \
    {cut "x, um" layer tracks power left signal "line broadcast" "use, %"} {16 8 8 8 8 8 8 10 8}
  foreach cut {channel busiest} {
    foreach name $spine_layers {
      if {$preferred($name) ne "HORIZONTAL"} {
        continue
      }
      if {$cut eq "channel"} {
        set label "west of column 3"
        set x $channel_x
      } else {
        set label "busiest x"
        set x [busiest_x $name]
        if {$x eq ""} {
          fail "spine: no $name wire runs along the spine"
          continue
        }
      }
      lassign [cut_use $name $x] taken signal broadcast
      set left [expr {[llength $spine_tracks($name)] - $taken}]
      row $file [list $label [um $x] $name [group_digits [llength $spine_tracks($name)]] $taken \
        [group_digits $left] [group_digits $signal] [group_digits $broadcast] [percent $signal $left]]
    }
  }
}
puts $file ""

# Slack per segment
table $file "Worst slack per segment, ps" {bus segment "setup, SS" "hold, FF"} {14 46 12 12}
set segment_rows 0
dict for {name spec} $buses {
  set title [dict get $spec title]
  foreach segment [dict get $spec segments] {
    row $file [list $title "[dict get $segment from label] to [dict get $segment to label]" \
      [slack_text [dict get $segment setup]] [slack_text [dict get $segment hold]]]
    set title ""
    incr segment_rows
  }
}
close $file

# A table without its rows is no plan
if {$sections == 0} {
  fail "the bus section is empty"
}
if {$segment_rows == 0} {
  fail "the slack section is empty"
}
if {$routing ne "none" && $spine_total == 0} {
  fail "the spine section is empty"
}
if {[llength $failures] > 0} {
  file delete $temporary
  finish
}
file rename -force $temporary $out_table
puts "BUS-PLAN DONE: [dict size $buses] buses, $segment_rows segments, $routing_text, parasitics $parasitics, written to $out_table"
finish
