# The slice's own slack in a budgets run against its sign-off's path lists, setup at SS and hold at FF
# Usage: tclsh budget_agreement.tcl BUDGETS_DIR SIGNOFF_TIMING_DIR TOLERANCE_PS

lassign $argv budgets_dir timing_dir tolerance

proc fail { reason } {
  puts "BUDGET-AGREEMENT FAIL: $reason"
  exit 1
}

proc read_file { path } {
  if {![file readable $path]} {
    fail "$path not found"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set compared 0
set misses {}
foreach {corner check} {ss setup ff hold} {
  set own [dict create]
  foreach line [split [string trim [read_file $budgets_dir/slack_$corner.txt]] "\n"] {
    if {[llength $line] < 2} {
      fail "unreadable line in slack_$corner.txt: $line"
    }
    dict set own [lindex $line 0] [lindex $line 1]
  }

  # Each path of sign-off's report, with the slice port at either end
  set report $timing_dir/func/[string toupper $corner]/$check.rpt
  set start ""
  set paths 0
  set worst [dict create]
  foreach line [split [read_file $report] "\n"] {
    if {[regexp {^Startpoint: (\S+) \((.*)\)} $line -> name kind]} {
      set start [expr {[string match "input port*" $kind] ? $name : ""}]
      set end ""
    } elseif {[regexp {^Endpoint: (\S+) \((.*)\)} $line -> name kind]} {
      set end [expr {[string match "output port*" $kind] ? $name : ""}]
    } elseif {[regexp {^Endpoint: (\S+)$} $line -> name]} {
      set end ""
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      incr paths
      foreach port [list $start $end] {
        if {$port eq ""} {
          continue
        }
        set ps [expr {1000.0 * $slack}]
        if {![dict exists $worst $port] || $ps < [dict get $worst $port]} {
          dict set worst $port $ps
        }
      }
      set start ""
      set end ""
    }
  }
  if {$paths == 0} {
    fail "no path in $report"
  }

  dict for {port signed} $worst {
    if {![dict exists $own $port] || [dict get $own $port] eq ""} {
      fail "$port is in sign-off's $check report but has no slack of its own in the budgets run"
    }
    set measured [dict get $own $port]
    set difference [expr {$measured - $signed}]
    puts [format "%s %s: sign-off %.1f ps, budgets run %.1f ps, difference %+.1f ps" $check $port $signed $measured $difference]
    incr compared
    if {abs($difference) > $tolerance} {
      lappend misses "$port at $check differs by [format %.1f $difference] ps"
    }
  }
  puts "$check at [string toupper $corner]: $paths paths in sign-off's report, [dict size $worst] slice ports on them"
}

if {[llength $misses] > 0} {
  fail "[join $misses {; }] (at most $tolerance ps)"
}
puts "BUDGET-AGREEMENT PASS: $compared slice ports within $tolerance ps of sign-off"
