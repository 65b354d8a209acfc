# fmw_port: views, design and stage settings
source flow/lib/asap7.tcl
source flow/lib/timing.tcl

set block_dir build/fmw_port
set flow_sdc constraints/fmw_port.func.sdc
set shift_sdc constraints/fmw_port.shift.sdc
set_thread_count $::env(FLOW_THREADS)

# floorplan
set core_utilization 0.62
set core_aspect 0.5
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# pins by edge
set north_pins {core_clk core_rst_n scan_en test_mode scan_in* scan_out* link_*}
set south_west_pins {rail_tx_*}
set south_east_pins {rail_rx_* port_clk port_rst_n}
set ordered_buses {link_put_data rail_tx_flit rail_rx_flit}

# scan
set scan_chains {{core_clk {0 1 2 3}} {port_clk {4}}}
set max_chain_length 2000

# routing
set min_routing_layer M2
set max_routing_layer M6
set route_adjustment 0.25

# placement
set place_density 0.72

# clock trees and repair
set max_skew 30
set hold_margin 5
set repair_corners {SS FF}

# global routes
# Hold repair on global routes mends real misses only. With a margin here every scan hop that
# the estimate put a few ps short got a BUFx2, and the extracted wires left it about 18 ps spare.
set route_hold_margin 0

# routed timing and fill
# Sign-off has timed hold about 1.5 ps below our extraction, and the ECO leaves some endpoints
# 2 to 3 ps short of its margin: with 3 ps a link input ended at -0.05 ps at FF in sign-off, and
# with 6 ps the ECO's first round added 1,073 hold buffers, lost 10 ps of setup and was undone.
set routed_setup_margin 10
set routed_hold_margin 4
set final_corners {SS TT FF}
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
