# fmw_port floorplan: outline, scan swap, taps, pins and power grid
source flow/fmw_port/setup.tcl

read_asap7_lefs
read_asap7_slow_libs
read_verilog $block_dir/synth/fmw_port.v
link_design fmw_port
read_flow_sdc $flow_sdc

# core size
# The core is sized for the netlist after the scan swap, so each DFFHQNx1 counts as an SDFHx1,
# and with the buffer that placement puts on every port but the clocks.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx1_} [$master getName] SDFHx1_ twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
}
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set ports [llength [lsearch -all -inline -not [lmap port [get_ports *] {get_full_name $port}] *_clk]]
set cell_area [expr {$cell_area + $ports * [ord::dbu_to_microns [$port_buffer getWidth]] * [ord::dbu_to_microns [$port_buffer getHeight]]}]
set core_area [expr {$cell_area / $core_utilization}]
set rows [expr {2 * round(sqrt($core_area * $core_aspect) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$site_width * round(2 * $core_height / $site_width)}]
puts [format "core: %.1f um2 of cells after scan and port buffering, core %.3f x %.3f um" $cell_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals stay on M2 to M6, since M1 holds the cell pins and M7 belongs to the top.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M5-${max_routing_layer}

source flow/lib/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
# Link and test pins face the top on the north edge. On the south edge the transmit flits take
# the west half and the receive flits the east half, each bus in bit order.
set half [expr {$die_width / 2}]
foreach {side region} [list north_pins top:* south_west_pins bottom:0-$half south_east_pins bottom:$half-$die_width] {
  set names [concat {*}[lmap pattern [set $side] {lmap port [get_ports $pattern] {get_full_name $port}}]]
  set_io_pin_constraint -region $region -pin_names $names
}
foreach bus $ordered_buses {
  set bits [lsort -integer [lmap port [get_ports $bus*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]]
  set_io_pin_constraint -group -order -pin_names [lmap bit $bits {string cat $bus {[} $bit {]}}]
}
# Three tracks between pins leave the top room to reach each bus bit on its own track.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 3 -min_distance_in_tracks

source flow/fmw_port/power.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $block_dir/floorplan.odb
write_def $block_dir/floorplan.def
