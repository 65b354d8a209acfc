set tiny_reg_instances [lmap cell [get_cells -hierarchical -filter "ref_name == tiny_reg" *] {get_full_name $cell}]
foreach instance $tiny_reg_instances {
  set_multicycle_path 4 -setup -through [get_pins $instance/q]
  set_multicycle_path 3 -hold -through [get_pins $instance/q]
  set_max_delay 500 -ignore_clock_latency -to [get_pins $instance/rst_n]
}
