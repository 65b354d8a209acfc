# fmw_top from its Liberty views, functional mode (ps): lines for the chip's SDC

# The core clock's period (ps). The layout is built at the fast grade's 842.1 ps, and the
# base grade's sign-off sets CORE_PERIOD_PS to 941.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 842.1
}

# A Liberty view holds no path exceptions. Its scan outputs have a clock-to-output delay, and
# its scan inputs and raw resets a setup check against the next clock edge, so we restate here
# the exceptions that the block's own SDC puts on those ports, on the pins of every instance.

# instances
set fmw_top_instances [lmap cell [get_cells -hierarchical -filter "ref_name == fmw_top" *] {get_full_name $cell}]
if {![llength $fmw_top_instances]} {
  error "no instance of fmw_top"
}
proc fmw_top_pins {names} {
  global fmw_top_instances
  get_pins [concat {*}[lmap instance $fmw_top_instances {lmap name $names {string cat $instance / $name}}]]
}

# scan (west edge)
# The tester reads the scan outputs and drives the scan inputs only at the 100 MHz test clock,
# so they get ten cycles of their own clock, as inside the block.
set_multicycle_path 10 -setup -through [fmw_top_pins {scan_out[*]}]
# Hold stays at the launching edge for those ten-cycle outputs.
set_multicycle_path 9 -hold -through [fmw_top_pins {scan_out[*]}]
set_multicycle_path 10 -setup -through [fmw_top_pins {scan_in[*]}]
# Hold stays at the launching edge for those ten-cycle inputs.
set_multicycle_path 9 -hold -through [fmw_top_pins {scan_in[*]}]

# resets
# The raw resets assert asynchronously into the block's reset synchronizers and its partitions'
# reset pins, which the block bounds to one core period from its own pins. The chip's reset wire
# gets the same bound up to those pins and through the views' reset checks, which an unclocked
# reset would otherwise leave untimed. The views have no hold check on these pins.
set_max_delay $core_period -ignore_clock_latency -to [fmw_top_pins {core_rst_n port_rst_n* presetn}]
