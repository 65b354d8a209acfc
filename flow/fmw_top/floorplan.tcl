# fmw_top floorplan: partitions on the south edge, the SRAM row under the north edge, pins and power grid
source flow/fmw_top/setup.tcl

read_top_views
read_verilog $block_dir/synth/fmw_top.v
link_design fmw_top
read_flow_sdc $flow_sdc

set block [ord::get_db_block]
set partition_names {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $partition_masters} {
    lappend partition_names [$inst getName]
  }
  if {[string match fakeregfile_* $master]} {
    lappend srams $inst
  }
}
set partitions [lmap name [lsort $partition_names] {$block findInst $name}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# core size
# Utilization counts the top's cells after the scan swap and its SRAMs over the core outside
# the partitions and the channels between them.
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    continue
  }
  if {[regsub {^DFFHQNx1_} [$master getName] SDFHx1_ twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set own_area [expr {$own_area + $area}]
}
set partition_count [llength $partitions]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_gap}]
set core_width [expr {$site_width * ceil(($row_width + 2 * $core_side_margin) / $site_width)}]
set channel_area [expr {($partition_count - 1) * $partition_gap * $partition_height}]
set needed [expr {$own_area / $core_utilization + $partition_count * $partition_width * $partition_height + $channel_area}]
set core_height [expr {$row_height * 2 * ceil($needed / $core_width / $row_height / 2)}]
puts [format "core: %.1f um2 of own cells and SRAMs, core %.3f x %.3f um" $own_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The top routes signals on M2 to M7 and joins the partitions' M6 straps from M7.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M5-${max_routing_layer}

# partitions
# In a row along the south edge in rail order, lifted so that the rail port buffers fit below.
set x [expr {$die_margin + ($core_width - $row_width) / 2}]
set y [expr {$die_margin + $partition_lift}]
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set partition_x([$inst getName]) $x
  set x [expr {$x + $partition_width + $partition_gap}]
}

# SRAM row
# From west to east: data bank 0 and its valid macro, the tags around a center gap for the
# intake, then the valid macro and data bank 1. Each macro's pins are on one edge, so pairs
# face each other across a channel (FN then N), and pairs stand back to back two halos apart.
proc sram {name} {
  return [[ord::get_db_block] findInst "u_pipe.$name.u_macro"]
}
set west {}
foreach word {0 1 2 3 4 5 6 7} {
  lappend west [sram "u_line_store.u_data_b0_w$word"]
}
lappend west [sram u_line_store.u_valid_b0] [sram u_directory.u_tag0] [sram u_directory.u_tag1]
set east [list [sram u_directory.u_tag2] [sram u_directory.u_tag3] [sram u_line_store.u_valid_b1]]
foreach word {0 1 2 3 4 5 6 7} {
  lappend east [sram "u_line_store.u_data_b1_w$word"]
}
if {[llength $west] + [llength $east] != [llength $srams] || "NULL" in [concat $west $east]} {
  error "floorplan: the SRAM row does not match the netlist's [llength $srams] SRAMs"
}

set sram_top [expr {$die_margin + $core_height - $macro_halo}]
set center [expr {$die_margin + $core_width / 2}]
set x [expr {$center - $center_gap / 2}]
set index 0
foreach inst [lreverse $west] {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$x - $width}]
  $inst setOrient [expr {$index % 2 ? "MY" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$sram_top - $height}]]
  $inst setPlacementStatus FIRM
  set x [expr {$x - ($index % 2 ? 2 * $macro_halo : $macro_channel)}]
  incr index
}
set x [expr {$center + $center_gap / 2}]
set index 0
foreach inst $east {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  $inst setOrient [expr {$index % 2 ? "MY" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$sram_top - $height}]]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + ($index % 2 ? 2 * $macro_halo : $macro_channel)}]
  incr index
}

# halos on every macro
foreach inst [concat $partitions $srams] {
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

source flow/lib/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Host pins on the north edge, APB and test pins on the west edge, and each rail's pins and
# clock on the south edge under its own partition.
set_io_pin_constraint -region top:* -pin_names [concat {*}[lmap pattern $north_pins {lmap port [get_ports $pattern] {get_full_name $port}}]]
set_io_pin_constraint -region left:* -pin_names [concat {*}[lmap pattern $west_pins {lmap port [get_ports $pattern] {get_full_name $port}}]]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> rail
  set left $partition_x([$inst getName])
  set pins [lmap port [get_ports "rail${rail}_* port_clk$rail port_rst_n$rail"] {get_full_name $port}]
  set_io_pin_constraint -region bottom:$left-[expr {$left + $partition_width}] -pin_names $pins
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

source flow/fmw_top/power.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $block_dir/floorplan.odb
write_def $block_dir/floorplan.def
