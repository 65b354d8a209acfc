# Synthesis of one level at the slow corner:
# gatesyn synth.tcl TOP OUT_DIR FILE_LIST SDC THREADS "BLACKBOXES" "MACRO_LIBS"
lassign $argv top out_dir file_list sdc threads boxes macro_libs

set_thread_count $threads

# libraries, slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells
# Flops map to DFFHQNx1 alone, whose scan twin SDFHx1 is swapped in after the floorplan.
# Clock gates come only from the instantiated ICGx1.
# With SYNTH_ONLY_CELLS, for a metal-only change, the logic maps to those spare masters alone.
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
  set_dont_use {*_ASAP7_75t_*}
  unset_dont_use [concat $::env(SYNTH_ONLY_CELLS) DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R]
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers pair with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $handle
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$files
read_sdc -read_dir /opt/signoff $sdc

# build
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
