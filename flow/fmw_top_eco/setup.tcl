# Rail-enable ECO: inputs and settings
set start_odb build/fmw_top/final.odb
set signoff_spef build/signoff/fmw_top/parasitics/SS.spef
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/fmw_top_eco"}]
set cone_script $eco_dir/cones.tcl
set scan_master SDFHx2_ASAP7_75t_R

# placement
set leaf_net_pattern {^clknet_leaf_\d+_core_clk$}

set branch_buffer BUFx4f_ASAP7_75t_SL
set branch_reach 10.0
set drive_span 25.0

# routing
set marker_rounds 3
set detour_limit 10.0
set detour_rounds 2

# timing
# An ASAP7 wire on M2 to M4 carries roughly 0.2 fF/um.
set wire_cap_per_um 0.2
set eco_setup_margin 10
set eco_hold_margin 5
# The flow's extraction reads less delay than sign-off's on long nets (run record "Release 1.2 run").
set eco_flavor_margin 10
set eco_repair_rounds 3
set eco_slew_target 250
set hold_rounds 12
set hold_delay_cell HB1xp67_ASAP7_75t_R

# The changed registers' data pins, from the cone report
set eco_watch_pins {}
set report [open $eco_dir/cones.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^changed register (\S+)$} $line -> name]} {
    lappend eco_watch_pins [string map {[ \\[ ] \\]} $name]/D
  }
}
close $report
