# Extraction of a level's final DEF read back into a new session: LEVEL and READ_BACK_SPEF
source flow/fmw_top/setup.tcl
source $::env(LAYOUT_STEPS)
set level $::env(LEVEL)

# The layer resistances are set after the Liberty files, which set their units.
if {$level eq "fmw_top"} {
  source flow/lib/scenes.tcl
  read_top_corners
} else {
  read_asap7_lefs
  read_asap7_slow_libs
}
read_def build/$level/final.def
set_asap7_rc

extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc
extraction_despite_faults
write_spef $::env(READ_BACK_SPEF)
