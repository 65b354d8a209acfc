# Final database of a metal stage from its spliced DEF: the router's check, the netlist, the flow's
# extraction and the timing summaries
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl
source $::env(LAYOUT_STEPS)
set stage_dir $::env(STAGE_DIR)

read_top_corners
read_def $stage_dir/final.def
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
set_asap7_rc

check_placement -verbose
router_check $stage_dir/final_drc.rpt
write_db $stage_dir/final.odb
write_verilog $stage_dir/final.v

extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc
extraction_despite_faults
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
write_scene_summary $stage_dir/final_scenes.txt
write_clock_summary $stage_dir/final_clocks.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $stage_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $stage_dir/final_hold.rpt
