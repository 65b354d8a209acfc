# Threshold flavors on the routed ECO: the start cells on paths that the new wires slowed take
# faster flavors of the same footprint, so no wire changes. Then the final database and parasitics.
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl
source flow/fmw_top_eco/setup.tcl
source $::env(LAYOUT_STEPS)

read_top_corners
read_db $eco_dir/routed.odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
read_spef $eco_dir/routed.spef

# flavor swaps
# New wires beside the start nets add coupling, and a few start paths in the register file lost
# up to 150 ps on it. Only the flavor may change, so each swapped cell keeps its place and pins.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves \
  -setup_margin $eco_flavor_margin -skip_last_gasp

set swaps [open $eco_dir/eco_flavors.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    puts $swaps "$name [dict get $masters $name] $master"
    incr swapped
  }
}
close $swaps
puts "eco: $swapped cells take a faster flavor"

# final database, before the extraction drops the router's patches
router_check $eco_dir/final_drc.rpt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extraction_rules $platform_dir/rcx_patterns.rules
extraction_despite_faults
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
write_scene_summary $eco_dir/final_scenes.txt
write_clock_summary $eco_dir/final_clocks.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $eco_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $eco_dir/final_hold.rpt
