# fmw_port timing ECO on the routed database: repair on extracted wires, then route and extract again
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl

read_asap7_lefs
read_asap7_corner_libs $repair_corners
read_db $block_dir/route.odb
set ::clock_tree_built 1
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_asap7_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules

extract_parasitics -for_timing
write_scene_summary $block_dir/eco_before.txt

# The margins cover the gap between our extraction and the sign-off's, which times each
# corner in a session of its own.
unset_dont_use HB*
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
write_scene_summary $block_dir/eco_summary.txt

write_db $block_dir/eco.odb
write_def $block_dir/eco.def
