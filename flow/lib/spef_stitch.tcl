# One SPEF of the whole chip from the top's and the slice's, joined at the slice pins (tclsh)
#
# OpenSTA keeps one parasitic network for each net of the top, found from
# any driver below it. Read level by level (read_spef -path for each slice),
# a net that crosses a slice pin has two networks, and every driver sees only
# one part of its net, so we join the parts under the top net's name.
# Coupling capacitance is grounded at the net's own node, as OpenSTA does
# when it reads coupling without -keep_capacitive_coupling.

lassign $argv top_path slice_path out_path

proc fail { message } {
  puts "SPEF-STITCH FAIL: $message"
  exit 1
}

# A SPEF as header, name map, ports and nets; each net is {name cap conn caps resistors}
proc read_spef_file { path } {
  if {![file readable $path]} {
    fail "$path not found"
  }
  set file [open $path]
  set header {}
  set names [dict create]
  set ports {}
  set nets {}
  set section header
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    # Fields by split, never as a Tcl list, which would eat the escapes in names
    set line [split [regsub -all {\s+} $line " "] " "]
    switch -- [lindex $line 0] {
      *NAME_MAP { set section names; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set section conn
        lassign $line - name cap
        set conn {}
        set caps {}
        set resistors {}
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section caps; continue }
      *RES { set section resistors; continue }
      *END {
        lappend nets [list $name $cap $conn $caps $resistors]
        set section between
        continue
      }
    }
    switch -- $section {
      header { lappend header $line }
      names { dict set names [lindex $line 0] [lindex $line 1] }
      ports { lappend ports $line }
      conn { lappend conn $line }
      caps { lappend caps $line }
      resistors { lappend resistors $line }
    }
  }
  close $file
  if {[llength $nets] == 0} {
    fail "$path holds no nets"
  }
  return [list $header $names $ports $nets]
}

# Name-map references (*12, *12:3, *12:A) written out in full
proc expand { token names } {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> key suffix] && [dict exists $names $key]} {
    return "[dict get $names $key]$suffix"
  }
  return $token
}

proc header_value { header key } {
  foreach line $header {
    if {[lindex $line 0] eq $key} {
      return [lrange $line 1 end]
    }
  }
  return ""
}

lassign [read_spef_file $top_path] top_header top_names top_ports top_nets
lassign [read_spef_file $slice_path] slice_header slice_names slice_ports slice_nets

foreach key {*DIVIDER *DELIMITER *T_UNIT *C_UNIT *R_UNIT} {
  if {[header_value $top_header $key] ne [header_value $slice_header $key]} {
    fail "$key differs: top [header_value $top_header $key], slice [header_value $slice_header $key]"
  }
}
if {[header_value $top_header *DIVIDER] ne "/" || [header_value $top_header *DELIMITER] ne ":"} {
  fail "only / as divider and : as delimiter are handled"
}

# Slice side: which net holds each port
set port_nets [dict create]
set slice_index 0
foreach net $slice_nets {
  lassign $net name cap conn
  set ports {}
  foreach line $conn {
    if {[lindex $line 0] eq "*P"} {
      lappend ports [expand [lindex $line 1] $slice_names]
    }
  }
  if {[llength $ports] > 1} {
    fail "slice net [expand $name $slice_names] joins ports [join $ports {, }]"
  }
  if {[llength $ports] == 1} {
    dict set port_nets [lindex $ports 0] $slice_index
  }
  incr slice_index
}

# Top side: the slice copies, by the cell that the top's connections name
set slices {}
foreach net $top_nets {
  foreach line [lindex $net 2] {
    if {[lindex $line 0] eq "*I" && [lsearch -exact $line atu_slice] > 0} {
      set pin [expand [lindex $line 1] $top_names]
      set slice [string range $pin 0 [expr {[string last : $pin] - 1}]]
      if {$slice ni $slices} {
        lappend slices $slice
      }
    }
  }
}
if {[llength $slices] == 0} {
  fail "no atu_slice instance is named in the top's connections (*D atu_slice)"
}

# Renaming of one part's node: its own net's internal nodes get fresh
# numbers under the joined name, pins and ports keep a full path
proc node_name { token context } {
  upvar #0 node_map node_map next_node next_node
  lassign $context part names prefix own_net joined
  set token [expand $token $names]
  set key $part/$token
  if {[dict exists $node_map $key]} {
    return [dict get $node_map $key]
  }
  if {[string first "$own_net:" $token] == 0 && [string is integer -strict [string range $token [string length $own_net]+1 end]]} {
    set name "$joined:[incr next_node]"
  } elseif {[string first : $token] < 0 && $prefix ne ""} {
    # A slice port that the top leaves open
    set name "$joined:[incr next_node]"
  } else {
    set name $prefix$token
  }
  dict set node_map $key $name
  return $name
}

# One part of a net written under the joined name; slice pins of the top
# part and slice ports of the slice part meet at one shared node
proc write_part { out net context joints } {
  upvar #0 node_map node_map written_caps written_caps written_resistors written_resistors total total
  lassign $net name cap conn caps resistors
  lassign $context part names prefix
  set lines {}

  # A coupling capacitor is written as a grounded one on this net's node,
  # which may be either of its two
  set own_pins {}
  foreach line $conn {
    lappend own_pins [expand [lindex $line 1] $names]
  }
  lassign $context - - - own_net
  foreach line $caps {
    set nodes [lrange $line 1 end-1]
    set node [lindex $nodes 0]
    foreach candidate $nodes {
      set full [expand $candidate $names]
      if {$full in $own_pins || [string first "$own_net:" $full] == 0} {
        set node $candidate
        break
      }
    }
    if {[dict exists $joints $part/[expand $node $names]]} {
      set new [dict get $joints $part/[expand $node $names]]
    } else {
      set new [node_name $node $context]
    }
    lappend written_caps "[incr ::cap_index] $new [lindex $line end]"
    set total [expr {$total + [lindex $line end]}]
  }
  foreach line $resistors {
    set ends {}
    foreach node [lrange $line 1 2] {
      if {[dict exists $joints $part/[expand $node $names]]} {
        lappend ends [dict get $joints $part/[expand $node $names]]
      } else {
        lappend ends [node_name $node $context]
      }
    }
    lappend written_resistors "[incr ::resistor_index] [join $ends { }] [lindex $line end]"
  }
}

proc connection { line names prefix } {
  set pin [expand [lindex $line 1] $names]
  return [join [lreplace $line 1 1 $prefix$pin] " "]
}

set out [open $out_path w]
foreach line $top_header {
  puts $out [join $line " "]
}
puts $out ""
puts $out "*PORTS"
foreach line $top_ports {
  puts $out [join [lreplace $line 0 0 [expand [lindex $line 0] $top_names]] " "]
}
puts $out ""

proc write_net { out joined conn } {
  upvar #0 written_caps written_caps written_resistors written_resistors total total
  puts $out "*D_NET $joined [format %.6g $total]"
  puts $out "*CONN"
  foreach line $conn {
    puts $out $line
  }
  puts $out "*CAP"
  foreach line $written_caps {
    puts $out $line
  }
  puts $out "*RES"
  foreach line $written_resistors {
    puts $out $line
  }
  puts $out "*END"
  puts $out ""
}

# Top nets, each joined with the slice parts behind its slice pins
set used_ports [dict create]
set joined_count 0
foreach net $top_nets {
  lassign $net name cap conn
  set name [expand $name $top_names]
  set connections {}
  set parts {}
  set unused {}
  foreach line $conn {
    set pin [expand [lindex $line 1] $top_names]
    set slice [string range $pin 0 [expr {[string last : $pin] - 1}]]
    if {[lindex $line 0] eq "*I" && $slice in $slices} {
      set port [string range $pin [string length $slice]+1 end]
      if {![dict exists $port_nets $port]} {
        # An input that the slice does not use has no net inside
        lappend unused $slice $port
        continue
      }
      lappend parts $slice $port
      dict set used_ports $slice/$port 1
      continue
    }
    lappend connections [connection $line $top_names ""]
  }

  set joined $name
  set node_map [dict create]
  set next_node 0
  set written_caps {}
  set written_resistors {}
  set total 0.0
  set cap_index 0
  set resistor_index 0

  # Each slice pin of the top part is the same node as the slice's port
  set joints [dict create]
  foreach {slice port} $parts {
    set node "$joined:[incr next_node]"
    dict set joints top/$slice:$port $node
    dict set joints $slice/$port $node
  }
  foreach {slice port} $unused {
    dict set joints top/$slice:$port "$joined:[incr next_node]"
  }
  write_part $out $net [list top $top_names "" $name $joined] $joints
  foreach {slice port} $parts {
    set slice_net [lindex $slice_nets [dict get $port_nets $port]]
    set own [expand [lindex $slice_net 0] $slice_names]
    foreach line [lindex $slice_net 2] {
      if {[lindex $line 0] eq "*I"} {
        lappend connections [connection $line $slice_names $slice/]
      }
    }
    write_part $out $slice_net [list $slice $slice_names $slice/ $own $joined] $joints
  }
  write_net $out $joined $connections
  if {[llength $parts] > 0} {
    incr joined_count
  }
}

# Slice nets of every copy under its path; a port that the top leaves
# open keeps its slice part alone
foreach slice $slices {
  foreach net $slice_nets {
    lassign $net name cap conn
    set own [expand $name $slice_names]
    set port ""
    foreach line $conn {
      if {[lindex $line 0] eq "*P"} {
        set port [expand [lindex $line 1] $slice_names]
      }
    }
    if {$port ne "" && [dict exists $used_ports $slice/$port]} {
      continue
    }
    set joined $slice/$own
    set node_map [dict create]
    set next_node 0
    set written_caps {}
    set written_resistors {}
    set total 0.0
    set cap_index 0
    set resistor_index 0
    set connections {}
    foreach line $conn {
      if {[lindex $line 0] eq "*I"} {
        lappend connections [connection $line $slice_names $slice/]
      }
    }
    write_part $out $net [list $slice $slice_names $slice/ $own $joined] [dict create]
    write_net $out $joined $connections
  }
}
close $out

puts "spef-stitch: [llength $top_nets] top nets, $joined_count joined across [llength $slices] slices\
  ([join $slices {, }]), [llength $slice_nets] nets in each slice"
