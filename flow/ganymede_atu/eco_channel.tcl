# Release 1.2 channel fold on the routed top (eco/01-egress-channel-fold.patch)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set logic_only [env_var_equals CHANNEL_ECO_LOGIC_ONLY 1]

# Start state for the counts at the end. The router writes every net anew,
# so wires are compared by their points, vias and patches, not by their encoding.
set decoder [odb::dbWireDecoder]
proc wire_signature { net } {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  $decoder begin $wire
  set items {}
  set layer ""
  set point ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        lappend items "$layer $point"
      } \
      $::odb::dbWireDecoder_VIA {
        lappend items "[[$decoder getVia] getName] $point"
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend items "[[$decoder getTechVia] getName] $point"
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_RECT {
        lappend items "$layer patch $point"
      }
  }
  return [lsort -unique $items]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
  }
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}

if {!$logic_only} {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  # New and rewired nets are estimated from placement and the rest keep the
  # extracted parasitics, as in the top's timing ECO
  est::set_parasitics_src placement
  source $::env(PROJECT_FLOW)/lib/eco.tcl
  eco_snapshot

  remove_fillers
  source $::env(PROJECT_FLOW)/ganymede_atu/margins.tcl
  global_route -start_incremental
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  set iterm [output_pin $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Registers, macros and ports that feed a net through combinational cells
proc fanin_registers { net } {
  global fanin
  set key [$net getName]
  if {[info exists fanin($key)]} {
    return $fanin($key)
  }
  set fanin($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[fanin_registers [$input getNet]]
      }
    }
  }
  set fanin($key) [lsort -unique $found]
  return $fanin($key)
}

# Unateness of a cell's output in one input, from its Liberty function
proc pin_sense { master input output } {
  global senses
  set key "$master $input $output"
  if {[info exists senses($key)]} {
    return $senses($key)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set function [[$cell find_liberty_port $output] function]
  set others [lsearch -all -inline -exact -not \
                [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] $input]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} formula
  set formula [string map {* && + ||} $formula]
  set rises 0
  set falls 0
  for {set row 0} {$row < (1 << [llength $others])} {incr row} {
    set position 0
    foreach name $others {
      set value($name) [expr {($row >> $position) & 1}]
      incr position
    }
    set value($input) 0
    set low [expr $formula]
    set value($input) 1
    set high [expr $formula]
    set rises [expr {$rises || $high > $low}]
    set falls [expr {$falls || $high < $low}]
  }
  set senses($key) [expr {$rises && !$falls ? "positive" : $falls && !$rises ? "negative" : "none"}]
  return $senses($key)
}

# Header bits of the channel and of its fold: device page bits [1:0] and [9:8]
set channel_bits {12 13}
set fold_offset 8

# Egress crossbar, by its register names
set egress {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.g_column\\\[(\d+)\\\]\.u_skid\.entry_([01])\\\[(\d+)\\\]} $name -> prefix column entry bit]} {
    dict set skid $column $bit $entry $inst
    set header($name) [list $column $bit]
    lappend egress $prefix
  }
}
set egress [lsort -unique $egress]
if {[llength $egress] != 1} {
  utl::error FLW 7130 "Expected the skid entries of one egress crossbar, found [llength $egress]."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "$egress.g_channel" $name] == 0
      && [regexp {\.g_channel\\\[(\d+)\\\]\.u_port\.(out|hold)_data\\\[(\d+)\\\]} $name -> channel kind bit]} {
    dict set port $channel $kind $bit $inst
  }
}
set columns [lsort -integer [dict keys $skid]]
set channels [lsort -integer [dict keys $port]]
foreach bit [concat $channel_bits [lmap bit $channel_bits {expr {$bit + $fold_offset}}]] {
  foreach column $columns {
    if {![dict exists $skid $column $bit 0] || ![dict exists $skid $column $bit 1]} {
      utl::error FLW 7130 "Column $column has no skid entries of header bit $bit."
    }
  }
  foreach channel $channels {
    if {![dict exists $port $channel out $bit] || ![dict exists $port $channel hold $bit]} {
      utl::error FLW 7130 "Channel $channel has no port or hold register of header bit $bit."
    }
  }
}
utl::info FLW 7131 "Egress crossbar $egress: [llength $columns] columns, [llength $channels] channel ports."

# Registers of a column's bus that carry one header bit: the fan-in of the
# bit's skid entry that another bit's lacks
proc column_bits { column bit } {
  global skid
  set mine [fanin_registers [[[dict get $skid $column $bit 0] findITerm D] getNet]]
  set theirs [fanin_registers [[[dict get $skid $column [expr {$bit ^ 1}] 0] findITerm D] getNet]]
  set only [lmap name $mine {expr {$name in $theirs ? [continue] : $name}}]
  if {[llength $only] == 0} {
    utl::error FLW 7132 "Column $column: no register of the column bus carries bit $bit alone."
  }
  return $only
}

# Nets that carry a column's head bit, with their polarity (1 for the
# inverted bit). They are found forward from the skid entries, through cells
# that depend on this bit of this column alone. Those that also depend on the
# column bus carry the whole bit (full), and the first of them are its roots.
# A net that leaves this region without the column bus means that synthesis
# merged the skid mux into the select compare.
proc head_nets { column bit } {
  global block skid header
  set entries [list [dict get $skid $column $bit 0] [dict get $skid $column $bit 1]]
  set needed [concat [lmap entry $entries {$entry getName}] [column_bits $column $bit]]
  set region [dict create]
  set leaving [dict create]
  set queue {}
  foreach entry $entries {
    set iterm [output_pin $entry]
    # The flops' QN output carries the inverted bit
    set parity [string match *N [[$iterm getMTerm] getName]]
    dict set region [[$iterm getNet] getName] $parity
    lappend queue [list [$iterm getNet] $parity]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [output_net $inst]
      # The scan chain leaves the skid entries through scan inputs, which
      # take no part in the function
      if {[is_register $inst] || $out eq "NULL"} {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          dict set leaving [$net getName] 1
        }
        continue
      }
      set bits [lsort -unique [lmap name [fanin_registers $out] {
        expr {[info exists header($name)] ? $header($name) : [continue]}
      }]]
      if {$bits ne [list [list $column $bit]]} {
        dict set leaving [$net getName] 1
        continue
      }
      set sense [pin_sense [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                   [[[output_pin $inst] getMTerm] getName]]
      if {$sense eq "none"} {
        utl::error FLW 7133 "Column $column bit $bit: [$inst getName] is not unate in the head bit."
      }
      set next [expr {$parity ^ ($sense eq "negative")}]
      if {[dict exists $region [$out getName]]} {
        if {[dict get $region [$out getName]] != $next} {
          utl::error FLW 7133 "Column $column bit $bit: net [$out getName] carries the bit in both polarities."
        }
        continue
      }
      dict set region [$out getName] $next
      lappend queue [list $out $next]
    }
  }

  set full [dict create]
  dict for {name parity} $region {
    set fanin [fanin_registers [$block findNet $name]]
    if {[llength [lmap register $needed {expr {$register in $fanin ? [continue] : $register}}]] == 0} {
      dict set full $name $parity
    } elseif {[dict exists $leaving $name]} {
      utl::error FLW 7134 "Column $column bit $bit: $name leaves the skid mux without the column bus, so no net carries the head bit."
    }
  }
  set roots [dict create]
  dict for {name parity} $full {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set fed 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $full [[$iterm getNet] getName]]} {
        set fed 1
      }
    }
    if {!$fed} {
      dict set roots $name $parity
    }
  }
  if {[dict size $roots] == 0} {
    utl::error FLW 7134 "Column $column bit $bit: no net carries the head bit."
  }
  return [dict create full $full roots $roots]
}

# True if every register pin, macro pin and port that a load reaches is one
# of the allowed register pins
proc reaches_only { iterm allowed } {
  set visited [dict create]
  set stack [list $iterm]
  while {[llength $stack] > 0} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set inst [$pin getInst]
    if {[is_register $inst]} {
      if {"[$inst getName] [[$pin getMTerm] getName]" ni $allowed} {
        return 0
      }
      continue
    }
    set out [output_net $inst]
    if {$out eq "NULL" || [dict exists $visited [$out getName]]} {
      continue
    }
    dict set visited [$out getName] 1
    if {[llength [$out getBTerms]] > 0} {
      return 0
    }
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        lappend stack $load
      }
    }
  }
  return 1
}

# Head bits of every column
proc net_list { nets } {
  return [join [lmap {name parity} $nets {expr {$parity ? "!$name" : $name}}] {, }]
}
foreach column $columns {
  foreach bit $channel_bits {
    foreach b [list $bit [expr {$bit + $fold_offset}]] {
      dict set heads $column $b [head_nets $column $b]
      utl::info FLW 7140 "Column $column bit $b: roots [net_list [dict get $heads $column $b roots]]; full nets [net_list [dict get $heads $column $b full]]."
    }
  }
}

# Loads of the channel bits' roots. Synthesis knows that channel N takes
# only headers whose bits [13:12] equal N, so these bits of the port
# registers hold the channel number and no header bit reaches them. Every
# load is therefore part of the select compare, except for the logic that
# feeds those constants, which the data path below replaces and which is left.
set select_loads [dict create]
set left_loads 0
foreach column $columns {
  foreach bit $channel_bits {
    set constants {}
    foreach channel $channels {
      foreach kind {out hold} {
        lappend constants "[[dict get $port $channel $kind $bit] getName] D"
      }
    }
    dict for {name parity} [dict get $heads $column $bit full] {
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "BLOCK"} {
          utl::error FLW 7135 "Column $column bit $bit: the head bit enters slice [$inst getName] at [[$iterm getMTerm] getName], so the change reaches into a slice."
        }
      }
    }
    dict for {name parity} [dict get $heads $column $bit roots] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[reaches_only $iterm $constants]} {
          incr left_loads
          continue
        }
        dict lappend select_loads $name $iterm
      }
    }
  }
}

# Data path of each fold bit, from the column heads to the D pins of its
# port and hold registers
set data_cones [dict create]
foreach channel $channels {
  foreach bit $channel_bits {
    set fold [expr {$bit + $fold_offset}]
    set hold [dict get $port $channel hold $fold]
    set carriers [list [$hold getName]]
    foreach column $columns {
      lappend carriers [[dict get $skid $column $fold 0] getName] [[dict get $skid $column $fold 1] getName]
      lappend carriers {*}[column_bits $column $fold]
    }
    set leaves [dict create [[output_net $hold] getName] hold]
    foreach column $columns {
      dict for {name parity} [dict get $heads $column $fold full] {
        dict set leaves $name [list $column $parity]
      }
    }
    set cone {}
    set visited [dict create]
    set stack [list [[[dict get $port $channel out $fold] findITerm D] getNet] [[$hold findITerm D] getNet]]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $leaves [$net getName]] || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set carried 0
      foreach name [fanin_registers $net] {
        if {$name in $carriers} {
          set carried 1
        }
      }
      if {!$carried} {
        continue
      }
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || [is_register [$driver getInst]]} {
        utl::error FLW 7136 "Channel $channel bit $fold: [$net getName] carries the header bit but is not driven by a cell of the data path."
      }
      if {[llength [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]] != 1} {
        utl::error FLW 7136 "Channel $channel bit $fold: [[$driver getInst] getName] in the data path has more than one output."
      }
      lappend cone [$driver getInst]
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
    dict set data_cones $channel $bit [list $cone $leaves]
  }
}

# Edits
set new_cells {}
set moved_pins 0
set ::eco_touched_nets {}
proc new_cell { master name } {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  return $inst
}

# A net takes its driver's name with _net, since Verilog keeps cells and nets
# in one name space
proc new_net { name } {
  global block
  return [odb::dbNet_create $block ${name}_net]
}

# Places a new cell at the mean of the given points (x y pairs)
proc place_near { inst points } {
  global logic_only
  if {$logic_only || [llength $points] == 0} {
    return
  }
  set x 0
  set y 0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Fold in front of the select compare. Synthesis may give the compare a
# channel bit as two roots, one for each polarity, that are both 0 while the
# column is empty (bit 12 of the synthesized top). An XOR on each would then
# raise one of them, so the fold swaps the two roots where the fold bit is
# set, with an AO22 for each, and that state is kept. A bit with roots of
# one polarity takes an XOR on each. Every load of a root moves to its fold,
# the buffers and inverters after it too, so that what they drive follows.
set folds 0
set inverters 0
foreach column $columns {
  foreach bit $channel_bits {
    set fold [expr {$bit + $fold_offset}]
    set rails [dict create]
    dict for {name parity} [dict get $heads $column $bit roots] {
      dict lappend rails $parity [$block findNet $name]
    }
    set fold_nets [dict create]
    dict for {name parity} [dict get $heads $column $fold roots] {
      if {![dict exists $fold_nets $parity]} {
        dict set fold_nets $parity [$block findNet $name]
      }
    }
    if {[dict size $rails] == 2 && [dict size $fold_nets] == 1} {
      set have [lindex [dict keys $fold_nets] 0]
      set name channel_fold_inverted_${column}_$fold
      set inst [new_cell INVx1_ASAP7_75t_R $name]
      [$inst findITerm A] connect [dict get $fold_nets $have]
      [$inst findITerm Y] connect [new_net $name]
      dict set fold_nets [expr {1 - $have}] [$block findNet ${name}_net]
      place_near $inst [driver_point [dict get $fold_nets $have]]
      incr inverters
    }

    set index 0
    dict for {parity roots} $rails {
      foreach root $roots {
        if {![dict exists $select_loads [$root getName]]} {
          continue
        }
        set name channel_fold_${column}_${bit}_[incr index]
        incr folds
        if {[dict size $rails] == 2} {
          set inst [new_cell AO22x1_ASAP7_75t_R $name]
          [$inst findITerm A1] connect $root
          [$inst findITerm A2] connect [dict get $fold_nets 1]
          [$inst findITerm B1] connect [lindex [dict get $rails [expr {1 - $parity}]] 0]
          [$inst findITerm B2] connect [dict get $fold_nets 0]
        } else {
          set fold_parity [lindex [dict keys $fold_nets] 0]
          set inst [new_cell [expr {$fold_parity ? "XNOR2x1_ASAP7_75t_R" : "XOR2x1_ASAP7_75t_R"}] $name]
          [$inst findITerm A] connect $root
          [$inst findITerm B] connect [dict get $fold_nets $fold_parity]
        }
        set folded [new_net $name]
        [$inst findITerm Y] connect $folded
        lappend ::eco_touched_nets [$root getName]
        set points [driver_point $root]
        foreach iterm [dict get $select_loads [$root getName]] {
          lappend points {*}[[$iterm getInst] getLocation]
          $iterm disconnect
          $iterm connect $folded
          incr moved_pins
        }
        place_near $inst $points
      }
    }
  }
}

# Copy of the fold bit's data path for each channel bit, on the channel
# bit's own roots of the same polarity (left unfolded) and hold register. It
# shares the grants, the hold select and every net without a header bit.
set copies 0
set dead_nets {}
dict for {channel bits} $data_cones {
  dict for {bit cone_and_leaves} $bits {
    lassign $cone_and_leaves cone leaves
    set fold [expr {$bit + $fold_offset}]
    set map [dict create]
    dict for {name leaf} $leaves {
      if {$leaf eq "hold"} {
        set own [dict get $port $channel hold $bit]
        set fold_hold [dict get $port $channel hold $fold]
        if {[[[output_pin $own] getMTerm] getName] ne [[[output_pin $fold_hold] getMTerm] getName]} {
          utl::error FLW 7136 "Channel $channel: the hold registers of bits $bit and $fold differ in their output."
        }
        dict set map $name [output_net $own]
        continue
      }
      lassign $leaf column parity
      set choices [lmap {head head_parity} [dict get $heads $column $bit roots] {expr {$head_parity == $parity ? $head : [continue]}}]
      if {[llength $choices] > 0} {
        dict set map $name [$block findNet [lindex $choices 0]]
        continue
      }
      # No root has this polarity
      set source [$block findNet [lindex [dict keys [dict get $heads $column $bit roots]] 0]]
      set inverter_name channel_head_${column}_${bit}_$parity
      if {[$block findInst $inverter_name] eq "NULL"} {
        set inst [new_cell INVx1_ASAP7_75t_R $inverter_name]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect [new_net $inverter_name]
        place_near $inst [driver_point $source]
        incr inverters
      }
      dict set map $name [$block findNet ${inverter_name}_net]
    }

    set index 0
    set copied {}
    foreach inst $cone {
      set name channel_data_${channel}_${bit}_[incr index]
      set copy [new_cell [[$inst getMaster] getName] $name]
      dict set map [[output_net $inst] getName] [new_net $name]
      lappend copied $inst $copy
      place_near $copy [$inst getLocation]
    }
    foreach {inst copy} $copied {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set target [expr {[dict exists $map [$net getName]] ? [dict get $map [$net getName]] : $net}]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $target
      }
    }
    incr copies [llength $cone]

    foreach kind {out hold} {
      set source_net [[[dict get $port $channel $kind $fold] findITerm D] getNet]
      if {![dict exists $map [$source_net getName]]} {
        utl::error FLW 7136 "Channel $channel bit $fold: the D pin of the $kind register is outside its data path."
      }
      set pin [[dict get $port $channel $kind $bit] findITerm D]
      if {[$pin getNet] ne "NULL"} {
        lappend dead_nets [$pin getNet]
        lappend ::eco_touched_nets [[$pin getNet] getName]
        $pin disconnect
      }
      $pin connect [dict get $map [$source_net getName]]
      incr moved_pins
    }
  }
}

# Cells that fed the ports' constant bits and now drive nothing. They stay
# where they are, because the layout keeps every start cell.
set unloaded [dict create]
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets end]
  set dead_nets [lrange $dead_nets 0 end-1]
  if {[llength [$net getBTerms]] > 0 || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $unloaded [$inst getName]] || [is_register $inst]} {
      continue
    }
    dict set unloaded [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dead_nets [$input getNet]
      }
    }
  }
}

set routed_again $::eco_touched_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend routed_again [[$iterm getNet] getName]
    }
  }
}
utl::info FLW 7137 "Channel fold: $folds fold cells, $copies data path cells, $inverters inverters added; $moved_pins pins rewired; [llength [lsort -unique $routed_again]] nets to route again; $left_loads loads of the old port constants left; [dict size $unloaded] start cells left without a load."

if {$logic_only} {
  write_db $::env(ECO_RESULTS)/channel_logic.odb
  return
}

# Repairs that may size and add only new cells. Every start net is
# dont_touch, and so is every start cell that no new net reaches. A start
# cell on a new net stays open, because a buffer on that net moves its pin,
# so pin swaps and gate cloning are off and any such cell that a repair
# sizes anyway is set back to its released cell.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
proc repair_new_cells { } {
  global block start_cells start_wires delay_cells
  set marked {}
  foreach net [$block getNets] {
    if {[dict exists $start_wires [$net getName]] && ![$net isDoNotTouch]} {
      lappend marked $net
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![dict exists $start_wires [[$iterm getNet] getName]]} {
        set open 1
      }
    }
    if {!$open} {
      lappend marked $inst
    }
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }

  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 6 -skip_pin_swap -skip_gate_cloning
  set_dont_use $delay_cells

  foreach object $marked {
    $object setDoNotTouch 0
  }
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $start_cells $name]]
      incr restored
    }
  }
  if {$restored > 0} {
    utl::warn FLW 7141 "$restored start cells that a repair sized are set back to their released cells."
  }
}

# Round 1 on the released extraction, the new nets estimated
repair_new_cells
eco_route 1

# Round 2 on the extraction of round 1's route. The extraction runs in a
# session of its own, because extract_parasitics drops the router's patches
# from every net of the database that it reads.
write_db $::env(ECO_RESULTS)/channel_round_1.odb
exec $::env(OPENROAD_EXE) -no_init -exit -no_splash /dev/stdin >@ stdout 2>@ stderr << [join [list \
  "read_db $::env(ECO_RESULTS)/channel_round_1.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
  "write_spef $::env(ECO_RESULTS)/channel_round_1.spef"] "\n"]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RESULTS)/channel_round_1.spef
}
est::set_parasitics_src placement
global_route -start_incremental
# Routed again even with no change, since a cell set back after a repair
# leaves its nets to the router
repair_new_cells
eco_route 2

# Fill and final database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc

# Counts against the start
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
set removed 0
dict for {name -} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [expr {[dict exists $start_wires [$net getName]] ? [dict get $start_wires [$net getName]] : ""}]
  if {[wire_signature $net] ne $before} {
    incr rerouted
  }
}
utl::info FLW 7138 "Channel ECO: $added cells added, $removed cells removed, $rerouted nets rerouted."

# The router's markers of the last round
set report [open $::env(ECO_RESULTS)/eco_drc_2.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$removed > 0 || $markers > 0} {
  utl::error FLW 7139 "Channel ECO: $removed start cells removed and $markers routing markers left."
}
