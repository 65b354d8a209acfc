# fmw_top routing: global route, repair on its wires, detailed route on M1 to M7 and fill
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/cts.odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
set_asap7_rc
# The repair's cures against crosstalk over the partitions buffer tens of thousands of nets that
# no limit asks for, and crowd the rows past what can be legalized.
source $::env(LAYOUT_STEPS)
crosstalk_cures_off

# global route
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_high
global_route -congestion_report_file $block_dir/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
write_clock_summary $block_dir/groute_first_clocks.txt

# repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $block_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/groute_hold.rpt
write_clock_summary $block_dir/groute_clocks.txt
write_slack_summary $block_dir/groute_summary.txt
write_scene_summary $block_dir/groute_scenes.txt
write_db $block_dir/groute.odb

# Detailed routing starts only on a global route without overflow.
if {![routability_check $block_dir/groute_overflow.rpt]} {
  error "global route overflows, listed in $block_dir/groute_overflow.rpt"
}

# detailed route
check_antennas
# The router stops after three rounds that gain nothing, in the crowded band beside the center
# gap; the ECO's routing rounds clear what it leaves.
detailed_route -output_drc $block_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $block_dir/routed.odb
write_def $block_dir/routed.def
