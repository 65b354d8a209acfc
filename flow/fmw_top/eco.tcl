# fmw_top timing ECO on the routed database, then the final database, netlist and parasitics
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/routed.odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
set_asap7_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# repair on extracted wires
# The fillers go first to leave room for new cells, and come back once the rounds are routed.
remove_fillers
repair_routed_timing -rounds $eco_rounds -hold_margin $hold_margin -setup_margin $setup_margin
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $block_dir/final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# The router's leftover markers include shorts, which would stop the extraction; the sign-off
# list carries them, and the reports here still need wires.
extract_parasitics -allow_connection_faults
write_spef $block_dir/final.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_hold.rpt
write_clock_summary $block_dir/final_clocks.txt
write_slack_summary $block_dir/final_summary.txt
write_scene_summary $block_dir/final_scenes.txt
