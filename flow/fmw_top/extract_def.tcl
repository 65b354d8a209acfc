# Parasitics of the top's layout from its DEF by OpenROAD's extraction: EXTRACT_DEF in, EXTRACT_SPEF out
source flow/lib/asap7.tcl
set partition_dir build/fmw_port

read_asap7_lefs
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $partition_dir/fmw_port.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's via values.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
