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
# The put FIFO's entries each have a clock gate, and chains stitched by location alone hopped
# between the gated branches in most of their 4,096 flops: at 842.1 ps 2,782 hold buffers sat on
# those hops and took the partition to 8.18% of its area in hold buffers, over the 8% limit.
set scan_by_clock_net 1

# routing
set min_routing_layer M2
set max_routing_layer M6
set route_adjustment 0.25

# placement
set place_density 0.72

# spare groups
# The top's group mix, in the partition's units that a rail change takes.
set spare_group_masters {
  INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL
  NAND2x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL
  NOR2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL
  AOI21x1_ASAP7_75t_SL OAI21x1_ASAP7_75t_SL AOI22x1_ASAP7_75t_SL
  AO22x2_ASAP7_75t_SL
  XOR2x1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  SDFHx2_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_SL
set spare_ties_per_group 2
# dense groups: label, register pattern, groups
set spare_dense_regions {
  {framer_control {^u_framer\.(read_index|beat_index|beat_valid|tx_valid)} 2}
  {framer_crc     {^u_framer\.(crc_state|rail_tx_flit\[(22[4-9]|2[3-5]\d)\])} 4}
  {framer_flit    {^u_framer\.rail_tx_flit\[(\d|\d\d|1\d\d|2[01]\d|22[0-3])\]} 3}
  {ack_parser     {^u_ack_parser\.(rx_valid|rx_flit\[([0-3]|22[4-9]|2[3-5]\d)\])} 4}
  {link           {^u_link_rx\.(beat_write|credit|returned_pointer)|^u_link_ack\.} 3}
}
set spare_band_pitch 0
set spare_strip_groups 0
# The link inputs and their hold buffers fill the rows along the north edge, and the rail registers
# those along the south edge, so a dense group keeps this far from the core's edges.
set spare_edge_margin 4.0
set spare_group_columns 4
set spare_column_step 1.2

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
