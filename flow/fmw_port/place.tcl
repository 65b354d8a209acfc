# fmw_port placement: first placement, scan stitching, spare groups, timing-driven placement and repair
source flow/fmw_port/setup.tcl

read_asap7_lefs
read_asap7_slow_libs
read_db $block_dir/floorplan.odb
read_flow_sdc $flow_sdc
set_asap7_rc

# first placement, for the scan order
global_placement -density $place_density

source flow/lib/scan_stitch.tcl

# spare groups
source flow/lib/spares.tcl

# timing-driven placement
global_placement -skip_initial_place -timing_driven -density $place_density
estimate_parasitics -placement

# repair
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
# The spares are legalized with the other cells and then fixed.
foreach inst $spare_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
source flow/lib/spare_plan.tcl
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing, slow corner with derates and uncertainty
estimate_parasitics -placement
require_constrained_endpoints $block_dir/placed_unconstrained.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $block_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/placed_hold.rpt
write_slack_summary $block_dir/placed_summary.txt
report_design_area

write_db $block_dir/placed.odb
write_def $block_dir/placed.def
write_verilog $block_dir/placed.v
