# fmw_port views for the top from the routed layout: Liberty of one corner (VIEW_CORNER) and the abstract LEF
# One corner a session, since a session with several gives every view the slow clock-to-output.
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl

set corner $::env(VIEW_CORNER)
read_asap7_lefs
read_asap7_corner_libs [list $corner]
read_db $block_dir/final.odb

# The views come from the SDC without driving cells, which would count into every arc.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef $block_dir/final.spef

set view [string tolower $corner]
write_timing_model -library_name fmw_port_$view $block_dir/fmw_port_$view.lib

# The abstract is the same at every corner, so the slow corner's session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/fmw_port.lef
}
