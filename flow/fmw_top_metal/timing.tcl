# Setup slack of every endpoint at the slow corner on sign-off's parasitics, with the flow's
# extraction of the changed nets read on top
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl
source $::env(LAYOUT_STEPS)

read_top_corners
read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
foreach spef $::env(TIMING_SPEFS) {
  read_spef -corner slow $spef
}

write_scene_summary $::env(TIMING_OUT).scenes
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $::env(TIMING_OUT)
report_checks -path_delay max -corner slow -through [get_pins -hierarchical *i4_entry*56*/D] -format full_clock_expanded \
  -digits 1 > $::env(TIMING_OUT).rail
