# fmw_port clock trees, then setup and hold repair in both modes at the slow and fast corners
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl
source $::env(LAYOUT_STEPS)

read_asap7_lefs
read_asap7_corner_libs $repair_corners
read_db $block_dir/placed.odb
read_flow_modes $flow_sdc $shift_sdc
set_asap7_rc

# clock trees
# The skew bound keeps the tree builder from trading skew for slack, which the port budgets
# at the mean clock arrival would not see.
# The trees take LVT buffers and gates. In RVT the registers sat up to 272 ps behind the pin, and
# the top, which keeps its registers within 100 ps of the partitions' and its insertion within
# 350 ps, was left no room (runs b1 and b6). In SLVT (run b2) the partitions came earlier than
# the top's own tree can, and the SRAM clock lead could not be kept.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> gate]} {
    $inst swapMaster [[ord::get_db] findMaster ${gate}_ASAP7_75t_L]
  }
}
clock_tree_with_skew_bound $max_skew -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree balance for shift
# The shift mode's one test clock reaches both trees, and its port budgets count from their
# common mean. We delay the shorter port_clk tree at its root to the core_clk tree's latency,
# which spares hold cells between the trees and on the ports in that mode. The functional
# budgets count from each clock's own mean, so they do not move.
set slow_corner [lindex $repair_corners 0]
while {[mean_clock_arrival core_clk $slow_corner] - [mean_clock_arrival port_clk $slow_corner] > $max_skew / 2} {
  insert_buffer -net [get_nets port_clk] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_clk_delay -net_name port_clk_delay
  estimate_parasitics -placement
}
puts [format "tree latency at %s: core_clk %.1f ps, port_clk %.1f ps" $slow_corner \
  [mean_clock_arrival core_clk $slow_corner] [mean_clock_arrival port_clk $slow_corner]]
read_flow_modes $flow_sdc $shift_sdc
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_setup.rpt
report_checks -scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *FF] -path_delay min \
  -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_hold.rpt
report_clock_skew > $block_dir/cts_skew.rpt
write_scene_summary $block_dir/cts_summary.txt

write_db $block_dir/cts.odb
write_def $block_dir/cts.def
