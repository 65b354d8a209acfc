# fmw_port, functional mode (ps, fF)

# The core clock's period (ps). The layout is built at the fast grade's 842.1 ps, and the
# base grade's sign-off sets CORE_PERIOD_PS to 941.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 842.1
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period 1280 [get_ports port_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers release only through their second stage in functional operation.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The top drives every input from a link or rail register through a BUFx4, and each output
# sees one buffer input of the top plus about 10 um of channel wire.
# Timing views are written with sdc_for_views set, without driving cells, which would
# otherwise count into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk core_rst_n port_rst_n link_put_valid link_put_data[*] rail_rx_valid rail_rx_flit[*] scan_en test_mode scan_in[*]}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# link (core_clk, north edge)
# Of the flop-to-flop link path the top takes 450 ps on each side and the partition the rest.
# The top's link registers are clocked ahead of ours by about what their clock-to-output and
# buffer take, so the link inputs get no hold margin of their own here. The top repairs what is
# left against our timing views, and flat timing judges the crossing.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {link_put_valid link_put_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {link_put_valid link_put_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {link_put_credit link_ack_valid link_ack_window[*] link_crc_error link_port_reset}]
set_output_delay {*}$core_outside -min 0 [get_ports {link_put_credit link_ack_valid link_ack_window[*] link_crc_error link_port_reset}]

# rail (port_clk, south edge)
set port_outside [at_mean_arrival port_clk]
set_input_delay {*}$port_outside -max 510 [get_ports {rail_rx_valid rail_rx_flit[*]}]
set_input_delay {*}$port_outside -min 0 [get_ports {rail_rx_valid rail_rx_flit[*]}]
# The PHY takes the transmit flits against port_clk at the top's own pin, with no tree of ours
# in between, so they are timed from our port_clk pin and not from our registers. Of the cycle
# the PHY keeps 510 ps, and the top adds its port_clk tree to our pin (68 ps in its layout) and
# its output buffer and wire (about 20 ps), for which we allow 80 and 30 ps.
set_output_delay -clock port_clk -max 620 [get_ports {rail_tx_valid rail_tx_flit[*]}]
set_output_delay -clock port_clk -min 0 [get_ports {rail_tx_valid rail_tx_flit[*]}]

# scan (north edge, each chain on its own clock)
# The chains' last registers are functional registers too, so their outputs keep the link budget.
# Their inputs come through the top like the link, with the same hold margin.
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$port_outside -max 450 [get_ports {scan_in[4]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$port_outside -max 450 [get_ports {scan_out[4]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[4]}]

# resets
# Both resets assert asynchronously into the reset synchronizers, which release them one clock
# later. We bound the raw reset to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# The synchronizers take the raw reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# core_clk and port_clk crossings
# Gray pointers and FIFO words between the asynchronous clocks are bounded by one core period,
# so a word is settled before the synchronized pointer that releases it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# The crossing has no common edge, so it has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# The same bound from port_clk back into core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# No common edge from port_clk to core_clk either.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
