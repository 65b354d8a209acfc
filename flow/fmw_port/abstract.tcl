# fmw_port views for the top: abstract LEF and slow-corner Liberty
# One corner a session, since a session with several gives every view the slow clock-to-output.
source flow/fmw_port/setup.tcl

read_asap7_lefs
read_asap7_slow_libs
read_db $block_dir/cts.odb

# The views come from the SDC without driving cells, which would count into every arc.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_asap7_rc
estimate_parasitics -placement

write_timing_model -library_name fmw_port_ss $block_dir/fmw_port_ss.lib
write_abstract_lef -bloat_occupied_layers $block_dir/fmw_port.lef
