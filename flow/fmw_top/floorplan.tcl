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
# the partitions and the channels between them. Port buffers and the buffer trees of the wide
# selects come on top of the netlist's cells at placement, by the growth measured there.
set own_area 0.0
set sram_area 0.0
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
  if {[string match fakeregfile_* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set partition_count [llength $partitions]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_gap}]
set core_width [expr {$site_width * ceil(($row_width + 2 * $core_side_margin) / $site_width)}]
set channel_area [expr {($partition_count - 1) * $partition_gap * $partition_height}]
set placed_area [expr {$own_area + $placement_growth * ($own_area - $sram_area)}]
set needed [expr {$placed_area / $core_utilization + $partition_count * $partition_width * $partition_height + $channel_area}]
set core_height [expr {$row_height * 2 * ceil($needed / $core_width / $row_height / 2)}]
puts [format "core: %.1f um2 of own cells and SRAMs, %.1f um2 once placed, core %.3f x %.3f um" $own_area $placed_area $core_width $core_height]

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
# place_macro puts each block on the routing tracks, so that the router reaches its pins.
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set partition_x([$inst getName]) [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set x [expr {$x + $partition_width + $partition_gap}]
}

# channels
# A row only a channel wide gets no tap cell, so the channels between partitions hold wires alone.
set partition_top [expr {$y + $partition_height}]
foreach inst [lrange $partitions 0 end-1] {
  set left [expr {$partition_x([$inst getName]) + $partition_width}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [expr {$left + $partition_gap}]] [ord::microns_to_dbu $partition_top]
}

# SRAM row
proc sram {name} {
  return [[ord::get_db_block] findInst "u_pipe.$name.u_macro"]
}

# Farthest distance from a point of the channel around x = center, between the halos, to the middle
# of a core M5 strap pair that lies wholly inside it. The pair keeps a pin step off the halos, since
# the pin edges still move by up to half a step.
proc channel_strap_reach {center} {
  global macro_channel macro_halo die_margin core_strap_offset core_strap_pitch core_strap_width core_strap_spacing
  set pin_step 0.144
  set low [expr {$center - $macro_channel / 2 + $macro_halo}]
  set high [expr {$center + $macro_channel / 2 - $macro_halo}]
  set pair [expr {2 * $core_strap_width + $core_strap_spacing}]
  set first [expr {$die_margin + $core_strap_offset}]
  set middles {}
  for {set k [expr {int(floor(($low - $first) / $core_strap_pitch))}]} {$first + $k * $core_strap_pitch <= $high} {incr k} {
    set start [expr {$first + $k * $core_strap_pitch}]
    if {$start >= $low + $pin_step && $start + $pair <= $high - $pin_step} {
      lappend middles [expr {$start + $pair / 2}]
    }
  }
  if {![llength $middles]} {
    return 1e9
  }
  set points [list $low $high]
  foreach one [lrange $middles 0 end-1] two [lrange $middles 1 end] {
    lappend points [expr {($one + $two) / 2}]
  }
  return [tcl::mathfunc::max {*}[lmap point $points {tcl::mathfunc::min {*}[lmap middle $middles {expr {abs($point - $middle)}}]}]]
}

# SRAM pin edge on the track lattice
# The macros' M4 signal pins sit at their pin edge, 24 nm from the M4 supply bars inside, and
# M1 to M3 are blocked across the whole macro. Where an M5 track crossed the pins with an M3 track
# 10 nm inside the edge, the router's access shorted every pin to the supply bars (2,562 markers on
# eight macros, none on their neighbours in the same channels). The pin edge is moved by less than
# 0.144 um, the period of the M3 and M5 tracks, to a phase that crosses neither track.
proc pin_aligned_left {left inst orient} {
  global sram_pin_phase
  if {![llength $sram_pin_phase]} {
    return $left
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set period 0.144
  lassign $sram_pin_phase west_phase east_phase
  # R0 has its pins on the west edge, MY on the east edge.
  set edge [expr {$orient eq "MY" ? $left + $width : $left}]
  set phase [expr {$orient eq "MY" ? $east_phase : $west_phase}]
  set shift [expr {fmod($phase - fmod($edge, $period) + 2 * $period, $period)}]
  if {$shift > $period / 2} {
    set shift [expr {$shift - $period}]
  }
  return [expr {round(($left + $shift) * 1000) / 1000.0}]
}
set sram_top [expr {$die_margin + $core_height - $macro_halo}]
set center [expr {$die_margin + $core_width / 2}]
set placed_srams {}

if {$sram_arrangement eq "banks"} {
  # From west to east: data bank 0 and its valid macro, the tags around a center gap for the
  # intake, then the valid macro and data bank 1. Each macro's pins are on its west edge in R0,
  # so the pairs face each other across a channel (MY west of R0) and stand back to back two
  # halos apart. Two pin edges that face each other across the halos alone leave the router
  # no room between the macros' M4 supply pins.
  set west {}
  foreach word {0 1 2 3 4 5 6 7} {
    lappend west [sram "u_line_store.u_data_b0_w$word"]
  }
  lappend west [sram u_line_store.u_valid_b0] [sram u_directory.u_tag0] [sram u_directory.u_tag1]
  set east [list [sram u_directory.u_tag2] [sram u_directory.u_tag3] [sram u_line_store.u_valid_b1]]
  foreach word {0 1 2 3 4 5 6 7} {
    lappend east [sram "u_line_store.u_data_b1_w$word"]
  }

  set x [expr {$center - $center_gap / 2}]
  set index 0
  foreach inst [lreverse $west] {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$x - $width}]
    set orient [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [pin_aligned_left $x $inst $orient] [expr {$sram_top - $height}]] \
      -orientation $orient
    set x [expr {$x - ($index % 2 ? 2 * $macro_halo : $macro_channel)}]
    incr index
  }
  set x [expr {$center + $center_gap / 2}]
  set index 0
  foreach inst $east {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list [pin_aligned_left $x $inst $orient] [expr {$sram_top - $height}]] \
      -orientation $orient
    set x [expr {$x + $width + ($index % 2 ? 2 * $macro_halo : $macro_channel)}]
    incr index
  }
  set placed_srams [concat $west $east]
} else {
  # Each unit is a macro pair around a channel (MY west of R0) or a lone macro whose pins face
  # a channel of its own, toward the middle of the die. The units of each half stand two halos
  # apart, packed against the center gap or against the core's side edges.
  proc pair {first second} {
    return [list [sram $first] [sram $second]]
  }
  if {$sram_arrangement eq "words"} {
    # Both banks' macros of a data word face one channel, and words w and w + 4 stand side by
    # side, so that the victim capture and the pool's slice of each beat bit can sit under the
    # macros that feed them. The tags keep the middle around the center gap.
    set west {}
    foreach word [lrange $sram_words 0 3] {
      lappend west [pair u_line_store.u_data_b0_w$word u_line_store.u_data_b1_w$word]
    }
    lappend west [list [sram u_line_store.u_valid_b0]] [pair u_directory.u_tag0 u_directory.u_tag1]
    set east [list [pair u_directory.u_tag2 u_directory.u_tag3] [list [sram u_line_store.u_valid_b1]]]
    foreach word [lrange $sram_words 4 7] {
      lappend east [pair u_line_store.u_data_b0_w$word u_line_store.u_data_b1_w$word]
    }
  } elseif {$sram_arrangement eq "ends"} {
    # Each bank at its own end of the row, with two tags on its inner side, so that no macro
    # stands over the middle of the die, where the pool's beats to the far rails cross.
    set west {}
    foreach word {0 2 4 6} {
      lappend west [pair u_line_store.u_data_b0_w$word u_line_store.u_data_b0_w[expr {$word + 1}]]
    }
    lappend west [list [sram u_line_store.u_valid_b0]] [pair u_directory.u_tag0 u_directory.u_tag1]
    set east [list [pair u_directory.u_tag2 u_directory.u_tag3] [list [sram u_line_store.u_valid_b1]]]
    foreach word {0 2 4 6} {
      lappend east [pair u_line_store.u_data_b1_w$word u_line_store.u_data_b1_w[expr {$word + 1}]]
    }
  } else {
    error "floorplan: unknown SRAM arrangement $sram_arrangement"
  }

  # West half toward the west, then the east half toward the east, each from its inner end
  if {$sram_anchor eq "center"} {
    set west_start [expr {$center - $center_gap / 2}]
    set east_start [expr {$center + $center_gap / 2}]
  } else {
    set half_width {}
    foreach units [list $west $east] {
      set width [expr {-2 * $macro_halo}]
      foreach unit $units {
        set width [expr {$width + $macro_channel + 2 * $macro_halo}]
        foreach inst $unit {
          set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
      }
      lappend half_width $width
    }
    set west_start [expr {$die_margin + $core_side_margin + [lindex $half_width 0]}]
    set east_start [expr {$die_margin + $core_width - $core_side_margin - [lindex $half_width 1]}]
  }
  foreach {side units x} [list west [lreverse $west] $west_start east $east $east_start] {
    foreach unit $units {
      set width $macro_channel
      foreach inst $unit {
        set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        lappend placed_srams $inst
      }
      set left [expr {$side eq "west" ? $x - $width : $x}]

      # channel within reach of a strap pair
      if {$sram_channel_strap_reach > 0} {
        set first_width [ord::dbu_to_microns [[[lindex $unit 0] getMaster] getWidth]]
        set channel_center [expr {[llength $unit] == 2 || $side eq "west" ? $first_width + $macro_channel / 2 : $macro_channel / 2}]
        set direction [expr {$side eq "west" ? -1 : 1}]
        set shift 0.0
        while {[channel_strap_reach [expr {$left + $channel_center + $direction * $shift}]] > $sram_channel_strap_reach
               && $shift < $core_strap_pitch} {
          set shift [expr {$shift + 0.144}]
        }
        set left [expr {$left + $direction * $shift}]
      }
      if {[llength $unit] == 2} {
        lassign $unit first second
        set orients [list $first MY $second R0]
        set first_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
        set lefts [list $left [expr {$left + $first_width + $macro_channel}]]
      } else {
        set orients [list [lindex $unit 0] [expr {$side eq "west" ? "MY" : "R0"}]]
        set lefts [list [expr {$side eq "west" ? $left : $left + $macro_channel}]]
      }
      foreach {inst orient} $orients macro_left $lefts {
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        place_macro -macro_name [$inst getName] -location [list [pin_aligned_left $macro_left $inst $orient] [expr {$sram_top - $height}]] \
          -orientation $orient
      }
      set x [expr {$side eq "west" ? $left - 2 * $macro_halo : $left + $width + 2 * $macro_halo}]
    }
  }
  set row_left [tcl::mathfunc::min {*}[lmap inst $placed_srams {ord::dbu_to_microns [lindex [$inst getLocation] 0]}]]
  set row_right [tcl::mathfunc::max {*}[lmap inst $placed_srams {ord::dbu_to_microns [[$inst getBBox] xMax]}]]
  if {$row_left < $die_margin + $macro_halo || $row_right > $die_margin + $core_width - $macro_halo} {
    error [format "floorplan: the SRAM row (%.1f to %.1f um) leaves no halo inside the core" $row_left $row_right]
  }
}
if {[llength $placed_srams] != [llength $srams] || "NULL" in $placed_srams} {
  error "floorplan: the SRAM row does not match the netlist's [llength $srams] SRAMs"
}

# halos on every macro
foreach inst [concat $partitions $srams] {
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

source flow/lib/scan_swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The rows cross the channels, where the blockage leaves their end caps alone without cells.
set removed 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "channels: $removed end caps removed"

# pins
# Host pins in the middle of the north edge above the intake, APB and test pins on the west
# edge, and each rail's pins and clock on the south edge under its own partition.
# core_clk goes midway between the outer partitions' clock pins, which shortens the longest way
# from the root of the tree to a partition.
set clock_pins_x [lmap inst $partitions {lindex [[$inst findITerm core_clk] getAvgXY] 1}]
set clock_x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$clock_pins_x] + [tcl::mathfunc::max {*}$clock_pins_x]) / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary
set north_left [expr {$die_width / 2 - $north_pin_span / 2}]
set_io_pin_constraint -region top:$north_left-[expr {$north_left + $north_pin_span}] \
  -pin_names [lsearch -all -inline -not -exact [concat {*}[lmap pattern $north_pins {lmap port [get_ports $pattern] {get_full_name $port}}]] core_clk]
set_io_pin_constraint -region left:* -pin_names [concat {*}[lmap pattern $west_pins {lmap port [get_ports $pattern] {get_full_name $port}}]]
# Each rail's transmit pins lie under the partition's transmit pins in the west half of its south
# edge, and the receive pins, clock and reset under the east half.
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> rail
  set left $partition_x([$inst getName])
  set middle [expr {$left + $partition_width / 2}]
  set pins [lmap port [get_ports "rail${rail}_tx_*"] {get_full_name $port}]
  set_io_pin_constraint -region bottom:$left-$middle -pin_names $pins
  set pins [lmap port [get_ports "rail${rail}_rx_* port_clk$rail port_rst_n$rail"] {get_full_name $port}]
  set_io_pin_constraint -region bottom:$middle-[expr {$left + $partition_width}] -pin_names $pins
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# register strip
# Each rail's link registers, and the top's registers that take the partition's outputs, are
# held in a region right above that partition's link pins.
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> rail
  set left [expr {$partition_x([$inst getName]) + $link_strip_left}]
  set bottom [expr {$partition_top + $macro_halo}]
  set region [odb::dbRegion_create $block link_rail$rail]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$partition_x([$inst getName]) + $partition_width}]] \
    [ord::microns_to_dbu [expr {$bottom + $link_strip_height}]]
  set group [odb::dbGroup_create $region link_rail$rail]

  set members {}
  foreach flop [$block getInsts] {
    set name [string map {\\ {}} [$flop getName]]
    if {[string first "g_link\[$rail\].u_link_tx.link_put_" $name] == 0 && [string match SDFH* [[$flop getMaster] getName]]} {
      lappend members $flop
    }
  }
  # A return register with a synchronous reset takes the partition's output through its
  # reset gate, so a gate whose one load is a register counts as part of that register.
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match SDFH* [[$load_inst getMaster] getName]]} {
        lappend members $load_inst
        continue
      }
      foreach output [$load_inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set next [lmap each [[$output getNet] getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}]
        if {[llength $next] == 1 && [string match SDFH* [[[[lindex $next 0] getInst] getMaster] getName]]} {
          lappend members [[lindex $next 0] getInst]
        }
      }
    }
  }
  set members [lsort -unique $members]
  foreach flop $members {
    $group addInst $flop
  }
  puts "register strip: rail $rail, [llength $members] registers"
}

source flow/fmw_top/power.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $block_dir/floorplan.odb
write_def $block_dir/floorplan.def
