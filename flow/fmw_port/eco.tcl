# fmw_port timing ECO on the clocked database: leftover hold and setup misses, cells fixed in place
source flow/fmw_port/setup.tcl

read_asap7_lefs
read_asap7_slow_libs
read_db $block_dir/cts.odb
set ::clock_tree_built 1
read_flow_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_asap7_rc
estimate_parasitics -placement

# Only new and resized cells may move, so the clock tree and the scan order stay as they are.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
write_slack_summary $block_dir/eco_summary.txt

write_db $block_dir/eco.odb
write_def $block_dir/eco.def
