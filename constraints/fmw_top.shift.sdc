# fmw_top, scan shift mode (ps, fF)

# clocks
# The tester drives one 100 MHz clock onto every clock input.
create_clock -name test_clk -period 10000 [get_ports {core_clk port_clk0 port_clk1 port_clk2 port_clk3 pclk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizer outputs are held deasserted while shifting.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# Timing views are written with sdc_for_views set, without driving cells, which would
# otherwise count into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# ports
# Every register shifts, so every port keeps a budget of less than half the test period.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|port_clk[0-3]|pclk|scan_en|test_mode|core_rst_n|port_rst_n[0-3]|presetn)$}]
set_input_delay {*}$outside -max 4000 [get_ports $inputs]
set_input_delay {*}$outside -min 0 [get_ports $inputs]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# The raw resets reach only the reset synchronizers, whose outputs test_mode holds off.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n* presetn}]
# The synchronizers take a raw reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n* presetn}]
# The partitions' reset pins lead only to their own reset synchronizers, which their timing
# views leave untimed, so the raw resets get the same bound up to those pins.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/port_rst_n}]
