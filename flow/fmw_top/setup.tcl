# fmw_top: views, design and stage settings
source flow/lib/asap7.tcl
source flow/lib/timing.tcl

set block_dir build/fmw_top
set partition_dir build/fmw_port
set flow_sdc constraints/fmw_top.func.sdc
set_thread_count $::env(FLOW_THREADS)

proc read_top_views {} {
  global platform_dir partition_dir
  read_asap7_lefs
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $partition_dir/fmw_port.lef
  read_asap7_slow_libs
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $partition_dir/fmw_port_ss.lib
}

# floorplan
set core_utilization 0.56
set row_height 0.27
set site_width 0.054
set die_margin 1.08
set core_side_margin 5.4
set partition_masters {fmw_port}
set partition_gap 8.0
set max_partition_gap 10.0
set partition_lift 5.4
set macro_halo 2.0
set macro_channel 10.0
set center_gap 40.0

# pins by edge
set north_pins {host_* core_clk core_rst_n}
set west_pins {apb_* pclk presetn scan_en test_mode scan_in* scan_out*}
set south_pins {rail* port_clk* port_rst_n*}

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains {{core_clk {0 1 2 3 4 5 6 7 8 9}} {pclk {10}}}
set max_chain_length 2000

# placement
set place_density 0.65
# The partitions' reset pins carry a set_max_delay bound but no check in the partitions' views,
# so the timer lists them as unconstrained.
set unconstrained_allowed {u_port*/core_rst_n u_port*/port_rst_n}
