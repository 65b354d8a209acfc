# fmw_port, scan shift mode (ps, fF)

# clocks
# The tester drives one 100 MHz clock onto both clock inputs.
create_clock -name test_clk -period 10000 [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizer outputs are held deasserted while shifting.
set_case_analysis 1 [get_ports test_mode]

# clock arrival window
# The top drives the test clock into both clock pins through trees of its own, and its trees
# deliver core_clk at this partition's pin 0 to 100 ps after port_clk at its pin, early against
# late, at every corner (integration notes, shift-mode clock arrival window; the top's layout
# gives 25 to 64 ps at SS). A path from a port_clk register into a core_clk register therefore
# needs 100 ps more hold margin than one test clock arriving at both pins at once would give:
# the core_clk registers that capture from the port_clk domain (the two Gray pointer
# synchronizers, the synchronizer of the quiet period's end and the link acknowledge register)
# carry 100 ps more hold uncertainty. The other direction gains from the window, and is left at
# no credit. An uncertainty set on a pin takes the place of its clock's there, so these pins
# carry the test clock's 300 ps setup uncertainty too.
set window_capture_pins [get_pins {u_ack_fifo.u_write_gray_sync.stage1*/CLK u_put_fifo.u_read_gray_sync.stage1*/CLK u_reset.u_ready_sync.stage1*/CLK u_link_ack.*/CLK}]
set_clock_uncertainty -setup 300 $window_capture_pins
set_clock_uncertainty -hold 108 $window_capture_pins

# drivers and loads
# Timing views are written with sdc_for_views set, without driving cells, which would
# otherwise count into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk core_rst_n port_rst_n link_put_valid link_put_data[*] rail_rx_valid rail_rx_flit[*] scan_en test_mode scan_in[*]}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# scan ports
# The chains of both clock domains reach the top through its own scan buses. The port_clk chain
# keeps 100 ps of hold margin, since its registers sit on another tree than most of those that
# set the mean, and the core_clk chains take the link's margin.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min -100 [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Their registers shift too, so every port keeps a budget on the test clock.
set_input_delay {*}$outside -max 4000 [get_ports {link_put_valid link_put_data[*] rail_rx_valid rail_rx_flit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_put_valid link_put_data[*]}]
set_input_delay {*}$outside -min -100 [get_ports {rail_rx_valid rail_rx_flit[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {link_put_credit link_ack_valid link_ack_window[*] link_crc_error link_port_reset rail_tx_valid rail_tx_flit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_put_credit link_ack_valid link_ack_window[*] link_crc_error link_port_reset rail_tx_valid rail_tx_flit[*]}]

# resets
# The raw resets reach only the reset synchronizers, whose outputs test_mode holds off.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# The synchronizers take the raw reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]
