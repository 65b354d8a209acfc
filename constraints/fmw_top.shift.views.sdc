# fmw_top from its Liberty views, scan shift mode (ps): lines for the chip's SDC

# A Liberty view holds no path exceptions, so we restate here those that the block's own shift
# SDC puts on its raw reset ports, on the pins of every instance. Its scan ports have none.

# instances
set fmw_top_instances [lmap cell [get_cells -hierarchical -filter "ref_name == fmw_top" *] {get_full_name $cell}]
if {![llength $fmw_top_instances]} {
  error "no instance of fmw_top"
}
proc fmw_top_pins {names} {
  global fmw_top_instances
  get_pins [concat {*}[lmap instance $fmw_top_instances {lmap name $names {string cat $instance / $name}}]]
}

# resets
# The raw resets reach only the reset synchronizers and the partitions' reset pins, whose
# outputs test_mode holds off, so the chip's reset wire gets one test clock period up to the
# block's pins and through the views' reset checks.
set_max_delay 10000 -ignore_clock_latency -to [fmw_top_pins {core_rst_n port_rst_n* presetn}]
