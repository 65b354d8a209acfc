# Settings of the small floorplan cases, with lists over several lines
set core_utilization 0.40
set core_aspect 0.5
set row_height 0.27
set min_routing_layer M2
set max_routing_layer M6
set macro_halo 2.0
set north_pins {
  clk scan_in* scan_out*
}
set south_west_pins {tx*}
set south_east_pins {rx*}
set scan_chains {
  {clk {0}}
}
set max_chain_length 2000
set spare_dense_regions {
  {first {^u_first\[} 1}
}
