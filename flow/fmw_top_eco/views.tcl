# fmw_top views of release 1.3 from the ECO's final layout: Liberty of one corner and mode, and the
# abstract LEF. The cell keeps release 1.2's name, since it takes that top's place in the chip.
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl
set block_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/fmw_top_eco"}]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view [string tolower $corner]

# One corner a session, since with several loaded the fast view gets the slow clock-to-output.
read_asap7_lefs
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $partition_dir/fmw_port.lef
read_asap7_corner_libs [list $corner]
# The SRAMs have a typical view only, which serves every corner.
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner $corner $partition_dir/fmw_port_$view.lib
read_db $block_dir/final.odb

# The views come from the SDC without driving cells, which would count into every arc.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc [dict get [list func $flow_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
# A stage whose own extraction reads a DEF back gives its views sign-off's extraction (VIEW_SPEF).
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$block_dir/final.spef"}]

set name [expr {$mode eq "func" ? "fmw_top_$view" : "fmw_top_shift_$view"}]
write_timing_model -library_name $name $block_dir/$name.lib

# The abstract is the same at every corner and mode, so the slow functional session writes it.
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/fmw_top.lef
}
