# fmw_port routing: global route with repair, antenna repair and detailed route
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl

read_asap7_lefs
read_asap7_corner_libs $repair_corners
read_db $block_dir/cts.odb
set ::clock_tree_built 1
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_asap7_rc

# global route
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M5-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $route_adjustment
global_route -congestion_report_file $block_dir/route_congestion.rpt
estimate_parasitics -global_routing
write_scene_summary $block_dir/global_route_summary.txt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use HB*
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use HB*
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_scene_summary $block_dir/global_route_repaired.txt

# antennas
repair_antennas -jumper_only
check_antennas -report_file $block_dir/global_route_antenna.rpt

# detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $block_dir/route_drc.rpt
check_antennas -report_file $block_dir/route_antenna.rpt
report_wire_length -summary > $block_dir/route_wire.rpt

write_db $block_dir/route.odb
write_def $block_dir/route.def
