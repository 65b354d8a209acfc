# fmw_port from its Liberty views, functional mode (ps): lines for the SDC of the level above

# The core clock's period (ps). The layout is built at the fast grade's 842.1 ps, and the
# base grade's sign-off sets CORE_PERIOD_PS to 941.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 842.1
}

# A Liberty view holds no path exceptions. Its raw resets have a setup check against the next
# core_clk edge, so we restate here the bound that the partition's own SDC puts on those ports,
# on the pins of every instance. fmw_top carries the same line for its four partitions.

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
# Both resets assert asynchronously into the partition's reset synchronizers, which it bounds to
# one core period from its own pins. The reset wire above gets the same bound up to those pins
# and through the views' reset checks. The views have no hold check on these pins.
set_max_delay $core_period -ignore_clock_latency -to [fmw_port_pins {core_rst_n port_rst_n}]
