# fmw_port from its Liberty views, scan shift mode (ps): lines for the SDC of the level above

# The partition has functional views only, which serve the shift mode as well. A Liberty view
# holds no path exceptions, so we restate here the bound that the partition's own shift SDC puts
# on its raw reset ports, on the pins of every instance. fmw_top carries the same line for its
# four partitions.

# instances
set fmw_port_instances [lmap cell [get_cells -hierarchical -filter "ref_name == fmw_port" *] {get_full_name $cell}]
if {![llength $fmw_port_instances]} {
  error "no instance of fmw_port"
}
proc fmw_port_pins {names} {
  global fmw_port_instances
  get_pins [concat {*}[lmap instance $fmw_port_instances {lmap name $names {string cat $instance / $name}}]]
}

# resets
# The raw resets reach only the reset synchronizers, whose outputs test_mode holds off, so the
# reset wire above gets one test clock period up to the partition's pins and through its views'
# reset checks.
set_max_delay 10000 -ignore_clock_latency -to [fmw_port_pins {core_rst_n port_rst_n}]
