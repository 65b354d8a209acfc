# fmw_port clock trees, then setup and hold repair against the port budgets
source flow/fmw_port/setup.tcl

read_asap7_lefs
read_asap7_slow_libs
read_db $block_dir/placed.odb
read_flow_sdc $flow_sdc
set_asap7_rc

# clock trees
# The skew bound keeps the tree builder from trading skew for slack, which the port budgets
# at the mean clock arrival would not see.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew $max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_flow_sdc $flow_sdc
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_hold.rpt
report_clock_skew > $block_dir/cts_skew.rpt
write_slack_summary $block_dir/cts_summary.txt

write_db $block_dir/cts.odb
write_def $block_dir/cts.def
