# Budget view of the slice: its timing view with every arc set to what the slice's budgets promise the top
# Usage: tclsh budget_view.tcl VIEW SLICE_FIGURES OUT max|min

proc fail { reason } {
  puts "BUDGET-VIEW FAIL: $reason"
  exit 1
}

lassign $argv view_path figures_path out_path delay
if {$delay ni {max min}} {
  fail "the delay is '$delay', not max or min"
}

foreach path [list $view_path $figures_path] {
  if {![file readable $path]} {
    fail "$path not found"
  }
}

# The slice's mean clock arrival from its clock pin, period, uncertainty and
# each port's budgets, as the budgets run's slice step wrote them
set file [open $figures_path]
set budgets [dict create]
set figures [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  if {[lindex $line 0] eq "port"} {
    lassign $line - port direction max min
    dict set budgets $port [dict create direction $direction max $max min $min]
  } else {
    dict set figures [lindex $line 0] [lindex $line 1]
  }
}
close $file
foreach key {mean period setup_uncertainty hold_uncertainty} {
  if {![dict exists $figures $key]} {
    fail "no $key in $figures_path"
  }
}
set mean [dict get $figures mean]
set period [dict get $figures period]
set setup_uncertainty [dict get $figures setup_uncertainty]
set hold_uncertainty [dict get $figures hold_uncertainty]

# The top derates the slice's arcs as its own cells, while the budgets
# already hold the slice's derate, so a clock-to-output arc is divided by it.
# The slow view serves setup, where an output's arc is its latest promise,
# and the fast view hold, where it is its earliest.
set derate [expr {$delay eq "max" ? 1.05 : 0.95}]

# What the top may take and must leave, counted from the clock pin. The top's
# own checks add the uncertainty once more, so it is taken out here, and the
# top's slack through this view is its side of each pin in make budgets.
proc arc { kind budget } {
  upvar #0 mean mean period period setup_uncertainty setup_uncertainty hold_uncertainty hold_uncertainty
  switch $kind {
    setup { return [expr {$period - $setup_uncertainty - $mean - [dict get $budget max]}] }
    hold { return [expr {$mean + [dict get $budget min] - $hold_uncertainty}] }
    output {
      if {$::delay eq "max"} {
        return [expr {($period + $mean - [dict get $budget max] - $setup_uncertainty) / $::derate}]
      }
      return [expr {($mean - [dict get $budget min] + $hold_uncertainty) / $::derate}]
    }
  }
}

set file [open $view_path]
set lines [split [read $file] "\n"]
close $file

# Walk the view line by line: the pin, then its timing group's type, then
# the delay or constraint tables inside it. Transitions stay as they are.
set out {}
set pin ""
set type ""
set table ""
set changed 0
set pins_seen [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> value]} {
    set type $value
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> value]} {
    set table $value
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && $pin ne "" && $type ne ""} {
    set kind ""
    if {$table in {rise_constraint fall_constraint} && $type eq "setup_rising"} {
      set kind setup
    } elseif {$table in {rise_constraint fall_constraint} && $type eq "hold_rising"} {
      set kind hold
    } elseif {$table in {cell_rise cell_fall} && $type eq "rising_edge"} {
      set kind output
    }
    if {$kind ne ""} {
      if {![dict exists $budgets $pin]} {
        fail "$pin has an arc in the view but no budget"
      }
      set value [format %.5f [arc $kind [dict get $budgets $pin]]]
      set count [llength [split $numbers ,]]
      set line "${indent}values(\"[join [lrepeat $count $value] ,]\");"
      dict set pins_seen $pin 1
      incr changed
    }
  }
  lappend out $line
}
if {$changed == 0} {
  fail "no arc of $view_path was changed"
}
# Pins that the slice leaves unread or constant have a budget but no arc
set without [lmap port [dict keys $budgets] {expr {[dict exists $pins_seen $port] ? [continue] : $port}}]

set file [open $out_path.tmp w]
puts -nonewline $file [join $out "\n"]
close $file
file rename -force $out_path.tmp $out_path
puts "budget-view: [dict size $pins_seen] pins, $changed tables set from the budgets (mean [format %.1f $mean] ps), [llength $without] budgeted ports without an arc, written to $out_path"
