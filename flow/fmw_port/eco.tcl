# fmw_port timing ECO on the routed database: repair on extracted wires, then route and extract again
source flow/fmw_port/setup.tcl
source flow/lib/scenes.tcl
source flow/lib/early_parasitics.tcl

read_asap7_lefs
read_asap7_corner_libs $repair_corners
read_db $block_dir/route.odb
set ::clock_tree_built 1
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_asap7_rc
source $::env(LAYOUT_STEPS)
extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc

timing_extraction
write_scene_summary $block_dir/eco_before.txt

# The margins cover the gap between our extraction and the sign-off's, which times each
# corner in a session of its own.
unset_dont_use HB*
# Extra rounds go where a miss is closing, since the first ones can leave a link input a few ps
# short of the hold margin.
routed_timing_repair $routed_setup_margin $routed_hold_margin

# early side as sign-off extracts it
write_def $block_dir/eco_repaired.def
read_early_parasitics $block_dir/eco_repaired.def $block_dir/eco_repaired_early.spef

# last hold misses
# The repair can leave a link input short of the hold margin (RSZ-0064), at the same endpoint
# run after run, while its setup at SS has little to spare. Each endpoint under 2 ps at any
# corner gets a BUFx2 at its data pin, in the fastest flavor that mends hold, kept only where
# setup at SS stays at 5 ps or more, and the nets it touches are routed again. Both sides are
# timed here on OpenROAD's extraction, as sign-off times them: our own read the link inputs'
# setup about 6 ps below sign-off's, and left inputs short of hold for a setup loss that sign-off
# did not see.
read_spef $block_dir/eco_repaired_early.spef
read_flow_modes $flow_sdc $shift_sdc
set_propagated_clock [all_clocks]
set setup_guard 5.0
proc worst_slack {pin side} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -to [get_pins $pin] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set block [ord::get_db_block]
set short_pins {}
foreach scene [sta::scenes] {
  foreach path [find_timing_paths -scenes [$scene name] -path_delay min -slack_max 2.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $short_pins} {
      lappend short_pins $pin
    }
  }
}
# A buffer already driving the data pin first steps to slower flavors, which add a few ps where
# a new BUFx2 adds over ten and breaks setup.
proc flavor_step {pin} {
  set load [sta::sta_to_db_pin [get_pins $pin]]
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|HB)\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem kind flavor]} {
    return 0
  }
  foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavor] + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $stem$slower]
    if {[worst_slack $pin max] < $::setup_guard} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      return 0
    }
    set master $stem$slower
    if {[worst_slack $pin min] >= 2.0} {
      puts "eco: [$inst getName] as $master ahead of $pin"
      return 1
    }
  }
  return 0
}

set touched {}
foreach pin $short_pins {
  if {[flavor_step $pin]} {
    continue
  }
  set index [expr {[llength $touched] + 1}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] -buffer_name hold_end$index -net_name hold_end$index
  set load [sta::sta_to_db_pin [get_pins $pin]]
  set net [$load getNet]
  set buffer [[$net getFirstOutput] getInst]
  set kept 0
  foreach flavor {SL L R} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
    if {[worst_slack $pin max] < $setup_guard} {
      break
    }
    if {[worst_slack $pin min] >= 2.0} {
      set kept 1
      break
    }
  }
  if {$kept} {
    lappend touched [[[$buffer findITerm A] getNet] getName]
    puts "eco: [[$buffer getMaster] getName] ahead of $pin"
  } else {
    # The insertion took the input net's wires, so it is routed again.
    set input_net [[$buffer findITerm A] getNet]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend touched [$input_net getName]
    puts "eco: $pin left short of hold, since a buffer breaks its setup"
  }
}
if {[llength $touched]} {
  detailed_placement
  global_route -start_incremental
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route
  timing_extraction
}

write_db $block_dir/eco.odb
write_def $block_dir/eco.def
read_early_parasitics $block_dir/eco.def $block_dir/eco_early.spef
write_scene_summary $block_dir/eco_summary.txt
