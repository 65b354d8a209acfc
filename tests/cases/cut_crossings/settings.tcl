set min_routing_layer M2
set max_routing_layer M7
set route_adjustment_low 0.3
set route_adjustment_high 0.15
