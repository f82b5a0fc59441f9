# Cells of each top unit at synthesis, mapped to the ASAP7 RVT SS cells
# Run as: UNIT_AREA_DIR=<folder> yosys -c flow/ganymede_atu/unit_area.tcl
yosys -import

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set out_dir [file normalize $::env(UNIT_AREA_DIR)]
file mkdir $out_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# The same cells that flow/flow.mk keeps out of synthesis
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use_args -dont_use $pattern
}

# The top's sources, with the slice as a black box. Slang compiles every
# module that it reads, so the slice's own modules come along, and the SRAM's
# Liberty stands in for the macro below them.
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
set sources [list $project_root/rtl/atu_pkg.sv]
lappend sources {*}[lsort [glob $project_root/rtl/common/*.sv]]
lappend sources {*}[lsort [glob $project_root/rtl/top/*.sv]]
lappend sources {*}[lsort [glob $project_root/rtl/slice/*.sv]]

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top ganymede_atu --blackboxed-module atu_slice {*}$sources
setattr -unset init
hierarchy -check -top ganymede_atu

# Every cell is tagged with its unit, by the first instance below the top in
# its name. The column merges, the stations and the reset synchronizers are
# counted as one unit each.
yosys proc
flatten
write_rtlil $out_dir/flat.il
set source [open $out_dir/flat.il r]
set marked [open $out_dir/marked.il w]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*cell \S+ (?:\$flatten)?\\?(?:g_\w+\[\d+\]\.)?u_([a-z_]+?)(?:_\d+)?\.} $line -> unit]} {
    puts $marked "  attribute \\submod \"$unit\""
  }
  puts $marked $line
}
close $source
close $marked
design -reset
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_rtlil $out_dir/marked.il

# Constants cross unit boundaries before the units are split again, as in the
# flow's flat synthesis. Bits 47:36 of a translation are zero from the column
# merges to the channel ports, for example.
opt -nodffe -nosdff
submod
hierarchy -top ganymede_atu

# Mapping as the flow's synth step does it
synth -top ganymede_atu -run coarse: -noabc -hieropt
opt_hier
opt -fast
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -o $out_dir/unit_area.txt stat {*}$lib_args
write_verilog -noattr $out_dir/unit_area.v
