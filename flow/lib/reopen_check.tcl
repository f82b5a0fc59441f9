# A routed ECO database reopens for the next ECO (R42): in a new session, one
# two-pin net's wires are taken out and routed again, and the router must
# finish with no violation. REOPEN_EXTRACT = 1 extracts parasitics in the
# session first, which rewrites the routed wires without the router's
# patches, and must fail (make top-reopen-check-fault).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
if {$::env(REOPEN_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2
      && [llength [$net getBTerms]] == 0} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  utl::error FLW 7160 "No routed two-pin net in the database."
}
odb::dbWire_destroy [$victim getWire]
global_route -end_incremental
set drc $::env(REOPEN_OUT)
file delete -force $drc
if {[catch {detailed_route -output_drc $drc -droute_end_iter $::env(REOPEN_ITERATIONS) -verbose 1} message]} {
  utl::error FLW 7161 "REOPEN FAIL: the router stopped on [$victim getName]: $message"
}
if {![file exists $drc]} {
  utl::error FLW 7162 "REOPEN FAIL: the router wrote no violation report."
}
set file [open $drc]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 7163 "REOPEN FAIL: $violations violations after [$victim getName] was routed again ($drc)."
}
utl::info FLW 7164 "REOPEN PASS: [$victim getName] routed again in a new session with no violation."
