# fmw_top, functional mode (ps, fF)

# The core clock's period (ps). The layout is built at the fast grade's 842.1 ps, and the
# base grade's sign-off sets CORE_PERIOD_PS to 941.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 842.1
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
foreach rail {0 1 2 3} {
  create_clock -name port_clk$rail -period 1280 [get_ports port_clk$rail]
  set_clock_uncertainty -setup 38.4 [get_clocks port_clk$rail]
}
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers release only through their second stage in functional operation.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Pads and the PHYs drive every input through a BUFx4 and load each output with 4 fF.
# Timing views are written with sdc_for_views set, without driving cells, which would
# otherwise count into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# host store port (core_clk, north edge)
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {host_valid host_addr[*] host_data[*] host_be[*] host_fence}]
set_input_delay {*}$core_outside -min 0 [get_ports {host_valid host_addr[*] host_data[*] host_be[*] host_fence}]
set_output_delay {*}$core_outside -max 420 [get_ports {host_ready host_fence_done host_fence_error host_fence_window[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {host_ready host_fence_done host_fence_error host_fence_window[*]}]

# APB (pclk, west edge)
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# rails (port_clkN, south edge under partition N)
foreach rail {0 1 2 3} {
  set rail_outside [at_mean_arrival port_clk$rail]
  set_input_delay {*}$rail_outside -max 510 [get_ports "rail${rail}_rx_valid rail${rail}_rx_flit\[*\]"]
  set_input_delay {*}$rail_outside -min 0 [get_ports "rail${rail}_rx_valid rail${rail}_rx_flit\[*\]"]
  set_output_delay {*}$rail_outside -max 510 [get_ports "rail${rail}_tx_valid rail${rail}_tx_flit\[*\]"]
  set_output_delay {*}$rail_outside -min 0 [get_ports "rail${rail}_tx_valid rail${rail}_tx_flit\[*\]"]
}

# scan (west edge)
# Each chain keeps the host budget of its own clock: chains 0 to 9 and every partition's
# chains 0 to 3 on core_clk, chain 10 on pclk and each partition's chain 4 on its port_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9}
foreach rail {0 1 2 3} {
  lappend core_chains {*}[lmap chain {0 1 2 3} {expr {11 + 5 * $rail + $chain}}]
}
set core_scan_in [lmap chain $core_chains {string cat scan_in {[} $chain {]}}]
set core_scan_out [lmap chain $core_chains {string cat scan_out {[} $chain {]}}]
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 420 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[10]}]
foreach rail {0 1 2 3} {
  set rail_outside [at_mean_arrival port_clk$rail]
  set chain [expr {15 + 5 * $rail}]
  set_input_delay {*}$rail_outside -max 510 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$rail_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rail_outside -max 510 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rail_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# The tester reads scan outputs and drives scan inputs only at the 100 MHz test clock, and these
# ports sit on the west edge, far from the partitions' chains, so they get ten cycles of their clock.
# In this mode scan_en is 0, so no scan input reaches a register and no scan output is read: the
# equivalence proof of the placed netlist with scan_en held at 0 (make fmw_port-equiv, and the
# sign-off equiv and rtl checks) shows that the scan inputs change nothing functional.
set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
# Hold stays at the launching edge for those ten-cycle outputs.
set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
# Scan inputs are driven by the tester at the test clock too.
set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
# Hold stays at the launching edge for those ten-cycle inputs.
set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]

# resets

# Every reset asserts asynchronously into reset synchronizers, which release it in their own
# domain. We bound the raw resets to one core period and drop their hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n* presetn}]
# The synchronizers take a raw reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n* presetn}]
# The partitions' reset pins lead only to their own reset synchronizers, which their timing
# views leave untimed, so the raw resets get the same bound up to those pins.
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/port_rst_n}]

# clock crossings

# The APB side and the core exchange requests and answers through synchronized handshakes.
# Each word is bounded to one core period, so it is settled before the flag that releases it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# No common edge between pclk and core_clk, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# The same bound from core_clk back into pclk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# No common edge from core_clk to pclk either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
