# fmw_port final layout: fill, checks, database, DEF and netlist, then parasitics and timing at every corner
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl
source $::env(LAYOUT_STEPS)
source flow/lib/early_parasitics.tcl

read_asap7_lefs
read_asap7_corner_libs $final_corners
read_db $block_dir/eco.odb
set ::clock_tree_built 1
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_asap7_rc

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks of the routed layout
router_check $block_dir/final_drc.rpt
if {[set wiring_faults [wiring_check]] > 0} {
  error "wiring check: $wiring_faults faults"
}
check_antennas -report_file $block_dir/final_antenna.rpt
report_wire_length -summary > $block_dir/final_wire.rpt
report_cell_usage -verbose > $block_dir/final_cells.rpt

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog -remove_cells $fill_cells $block_dir/final.v

# parasitics and timing
extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc
extract_parasitics
write_spef $block_dir/final.spef
read_spef $block_dir/final.spef
read_early_parasitics $block_dir/final.def $block_dir/final_early.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_setup.rpt
report_checks -scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *FF] -path_delay min \
  -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_hold.rpt
report_clock_skew > $block_dir/final_skew.rpt
write_scene_summary $block_dir/final_summary.txt
