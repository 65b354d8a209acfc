# Threshold flavors and limits on the routed ECO, then the final database and parasitics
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


# limits
# New cells of the smallest drive on long nets, and start nets that the router took round, left
# pins over the 320 ps slew limit. The routed repair buffers those nets and sizes new cells. Every
# start cell is kept from it and locked where it stands.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match {u_regs.rail_enable*} $name]} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
# Sign-off read up to 18% more slew than this extraction on such nets (320 ps where it read under
# 270), so the repair aims 70 ps below the library's 320 ps.
set_max_transition $eco_slew_target [current_design]
routed_timing_repair $eco_setup_margin $eco_hold_margin $eco_repair_rounds
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect

# what this stage changed
set changes [open $eco_dir/eco_flavors.txt w]
set swapped 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^FILLER} $master]} {
    continue
  }
  if {![dict exists $masters $name]} {
    puts $changes "added $name $master"
    incr added
  } elseif {[dict get $masters $name] ne $master} {
    puts $changes "swapped $name [dict get $masters $name] $master"
    incr swapped
  }
}
close $changes
puts "eco: $swapped cells change master, $added cells added by the repair of limits"

# final database, before the extraction drops the router's patches
router_check $eco_dir/final_drc.rpt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc
extraction_despite_faults
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
write_scene_summary $eco_dir/final_scenes.txt
write_clock_summary $eco_dir/final_clocks.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $eco_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $eco_dir/final_hold.rpt
