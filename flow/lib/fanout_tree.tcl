# A planned buffer tree for a slow, wide control net (scan_en)

# Loads of a net, seen through the buffers that repair has put on it
proc fanout_tree_loads { net } {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match INV* $master_name]} {
        utl::error FLW 7080 "[$current getName] passes an inverter ([$inst getName]); no tree is built over it."
      }
      if {![string match BUF* $master_name]} {
        lappend sinks $iterm
        continue
      }
      lappend buffers $inst
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend nets $output_net
      }
    }
  }
  return [list $sinks $buffers]
}

proc fanout_tree_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc fanout_tree_centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The loads are cut into horizontal bands and each band into columns of
# equal load count, each such region gets a branch buffer, and each region
# is cut along x into groups of at most leaf_max loads with a leaf buffer at
# the group's centre. The port drives a root buffer beside it, which drives
# the branch buffers.
proc planned_fanout_tree { port bands leaf_max {columns 1} } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [fanout_tree_loads $net] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }

  set located {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set box [$iterm getBBox]
    }
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]

  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set root_net [fanout_tree_buffer ${port}_tree_root BUFx12f_ASAP7_75t_R $port_x $port_y $net]

  set leaves 0
  set branches 0
  for {set band 0} {$band < $bands} {incr band} {
    set band_members [lrange $located [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set band_members [lsort -integer -index 0 $band_members]
    set band_count [llength $band_members]
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $band_members [expr {$column * $band_count / $columns}] \
        [expr {($column + 1) * $band_count / $columns - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      lassign [fanout_tree_centroid $members] branch_x branch_y
      set branch [expr {$columns == 1 ? "${port}_tree_band$band" : "${port}_tree_band${band}_$column"}]
      set branch_net [fanout_tree_buffer $branch BUFx8_ASAP7_75t_R $branch_x $branch_y $root_net]
      incr branches
      set groups [expr {([llength $members] + $leaf_max - 1) / $leaf_max}]
      for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $members] / $groups}]
        set last [expr {($group + 1) * [llength $members] / $groups - 1}]
        set loads [lrange $members $first $last]
        lassign [fanout_tree_centroid $loads] leaf_x leaf_y
        set leaf_net [fanout_tree_buffer ${branch}_leaf$group BUFx4_ASAP7_75t_R $leaf_x $leaf_y $branch_net]
        foreach load $loads {
          [lindex $load 2] connect $leaf_net
        }
        incr leaves
      }
    }
  }
  utl::info FLW 7081 [format "%s: %d loads on a planned tree of 1 root, %d branch and %d leaf buffers (%d repair buffers removed)." \
    $port $count $branches $leaves [llength $buffers]]
}
