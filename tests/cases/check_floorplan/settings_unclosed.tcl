# Settings of the small floorplan cases, with a list that is never closed
set core_utilization 0.40
set row_height 0.27
set min_routing_layer M2
set max_routing_layer M6
set scan_chains {
  {clk {0}}
