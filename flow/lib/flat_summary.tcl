# Flat timing runs of every mode and corner gathered into one table and one verdict (tclsh)

lassign $argv folder modes corners
set failures {}

proc read_csv { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach name $header value [split $line ,] {
      lappend row $name $value
    }
    lappend rows $row
  }
  return $rows
}

# Runs: each must have left its status and both tables
set summary {}
set crossings {}
set lockup {}
foreach mode $modes {
  foreach corner $corners {
    set run ${mode}_$corner
    if {![file exists $folder/$run.status]} {
      lappend failures "$run left no status, so it stopped early (see $run.log)"
      continue
    }
    set file [open $folder/$run.status]
    set status [string trim [read $file]]
    close $file
    if {$status ne "PASS"} {
      lappend failures "$run: [string range $status 6 end]"
    }
    foreach table {summary crossings lockup} {
      set path $folder/${run}_$table.csv
      if {![file exists $path]} {
        lappend failures "$run wrote no $table table"
        continue
      }
      set rows [read_csv $path]
      if {[llength $rows] == 0} {
        lappend failures "$run: $table table is empty"
      }
      lappend $table {*}$rows
    }
  }
}

# Merged tables
proc write_csv { path rows } {
  set file [open $path w]
  if {[llength $rows] > 0} {
    puts $file [join [dict keys [lindex $rows 0]] ,]
  }
  foreach row $rows {
    puts $file [join [dict values $row] ,]
  }
  close $file
}
write_csv $folder/summary.csv $summary
write_csv $folder/crossings.csv $crossings
write_csv $folder/lockup.csv $lockup

proc json_object { row } {
  set fields {}
  dict for {name value} $row {
    if {[string is double -strict $value]} {
      lappend fields "\"$name\": $value"
    } else {
      lappend fields "\"$name\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
  }
  return "{[join $fields {, }]}"
}

# Worst of each check over all runs
set overall {}
foreach row $summary {
  set check [dict get $row check]
  if {![dict exists $overall $check] || [dict get $row slack_ps] < [dict get $overall $check slack_ps]} {
    dict set overall $check $row
  }
}

set file [open $folder/summary.json w]
puts $file "{"
puts $file "  \"verdict\": \"[expr {[llength $failures] ? {FAIL} : {PASS}}]\","
puts $file "  \"failures\": \[[join [lmap reason $failures {string cat \" [string map {\" '} $reason] \"}] {, }]\],"
puts $file "  \"overall\": \[[join [lmap check [dict keys $overall] {json_object [dict get $overall $check]}] {, }]\],"
puts $file "  \"runs\": \[\n    [join [lmap row $summary {json_object $row}] ",\n    "]\n  \],"
puts $file "  \"crossings\": \[\n    [join [lmap row $crossings {json_object $row}] ",\n    "]\n  \]"
puts $file "}"
close $file

# Text table
set text {}
lappend text [format "%-6s %-6s %-6s %10s  %s" mode corner check "slack ps" "worst path"]
foreach row $summary {
  lappend text [format "%-6s %-6s %-6s %10.1f  %s -> %s" [dict get $row mode] [dict get $row corner] \
    [dict get $row check] [dict get $row slack_ps] [dict get $row startpoint] [dict get $row endpoint]]
}
dict for {check row} $overall {
  lappend text [format "%-6s %-6s %-6s %10.1f  %s %s" overall "" $check [dict get $row slack_ps] \
    [dict get $row mode] [dict get $row corner]]
}
lappend text ""
lappend text "Worst paths across a slice boundary"
lappend text [format "%-6s %-6s %-6s %4s %10s  %s" mode corner check rank "slack ps" "crossing: startpoint -> endpoint"]
foreach row $crossings {
  if {[dict get $row rank] > 5} {
    continue
  }
  lappend text [format "%-6s %-6s %-6s %4d %10.1f  %s: %s -> %s" [dict get $row mode] [dict get $row corner] \
    [dict get $row check] [dict get $row rank] [dict get $row slack_ps] [dict get $row crossing] \
    [dict get $row startpoint] [dict get $row endpoint]]
}
lappend text ""
lappend text "Lockup latches"
lappend text [format "%-6s %-6s %-16s %9s %10s %10s" mode corner latch "slew ps" "setup ps" "hold ps"]
foreach row $lockup {
  lappend text [format "%-6s %-6s %-16s %9.1f %10.1f %10.1f" [dict get $row mode] [dict get $row corner] \
    [dict get $row latch] [dict get $row clock_slew_ps] [dict get $row setup_slack_ps] [dict get $row hold_slack_ps]]
}
set file [open $folder/summary.txt w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

foreach reason $failures {
  puts "FLAT-TIMING FAIL: $reason"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "FLAT-TIMING PASS"
