# Manifest of the hand-off folder: every file with its size and SHA-256, the commit and the run
# Usage: tclsh manifest.tcl DIR RUN COMMIT

lassign $argv dir run commit
if {$dir eq "" || $run eq "" || $commit eq "" || ![file isdirectory $dir]} {
  puts "MANIFEST FAIL: usage: manifest.tcl DIR RUN COMMIT"
  exit 1
}

set files {}
foreach level [lsort [glob -nocomplain -type d -directory $dir *]] {
  foreach path [lsort [glob -nocomplain -type f -directory $level *]] {
    lappend files $path
  }
}
if {[llength $files] == 0} {
  puts "MANIFEST FAIL: no files under $dir"
  exit 1
}

set out [open $dir/MANIFEST.txt w]
puts $out "# Hand-off views of GANYMEDE-ATU, written by flow/lib/manifest.tcl (make handoff)"
puts $out "# commit $commit"
puts $out "# run $run"
puts $out "# file  bytes  sha256"
foreach path $files {
  set sum [lindex [exec sha256sum $path] 0]
  puts $out [format "%s  %d  %s" [string range $path [string length $dir]+1 end] [file size $path] $sum]
}
close $out
puts "Manifest: [llength $files] files in $dir/MANIFEST.txt"
