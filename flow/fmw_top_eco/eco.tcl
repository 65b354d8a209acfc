# Rail-enable ECO on release 1.2's routed top: the patched cones go in, the cells that no longer
# drive anything come out, and only the new cells are placed and timed on sign-off's parasitics.
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl
source flow/fmw_top_eco/setup.tcl
source $::env(LAYOUT_STEPS)

read_top_corners
read_db $start_odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
read_spef $signoff_spef

set block [ord::get_db_block]
set db [ord::get_db]

# start
# Every cell of the start database is locked, and every cell and net is kept from repair.
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}
write_scene_summary $eco_dir/eco_before_scenes.txt
proc report_watch_pins {file} {
  global eco_watch_pins
  set report [open $file w]
  foreach pin $eco_watch_pins {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -to [get_pins $pin] -sort_by_slack] 0]
      puts $report [format "%s %s %.1f ps from %s" $pin $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  close $report
}
report_watch_pins $eco_dir/eco_before_paths.txt

# Routed length of every start net, against which the router's detours are found later
proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

set start_length {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set start_length [$net getName] [wire_length $net]
  }
}

global_route -start_incremental

# edits
# Each proc below is one kind of line in the generated cone script. Touched nets lose their wires
# before the incremental route.
set touched {}
set new_insts {}
set removed {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The start database keeps the brackets of a register's name escaped, and so do new registers.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc make_inst {name master} {
  global new_insts
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend new_insts $inst
  return $inst
}

# New registers take the scan twin, at twice the drive, since their outputs cross the band to the
# directory; they join the chain of the register that they follow.
proc eco_register {name master} {
  global scan_master
  make_inst [db_name $name] $scan_master
}

proc eco_cell {name master} {
  make_inst $name $master
}

set new_nets {}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::new_nets $name
}

proc eco_connect {inst pin net} {
  set net [net_named $net]
  [[inst_named $inst] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst pin net} {
  set iterm [[inst_named $inst] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst $pin $net
}

# A new register takes its clock, scan enable and place in a chain from the nearest start register
# on a leaf of the functional tree, once it is placed, so that every net it joins stays local.
set clocked {}
proc eco_clock {inst} {
  lappend ::clocked $inst
}

set chained {}
proc eco_scan {registers} {
  set ::chained $registers
}

proc nearest_register {inst} {
  global leaf_net_pattern new_insts
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other [[ord::get_db_block] getInsts] {
    if {$other in $new_insts || ![regexp {^SDFH} [[$other getMaster] getName]]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp $leaf_net_pattern [$clock getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The chain from the anchor register reaches the next register's scan input, through hold
# buffers at most. The new registers go in between, in the listed order.
proc join_chain {anchor registers} {
  set net [[$anchor findITerm QN] getNet]
  set scan_input ""
  for {set step 0} {$step < 8 && $scan_input eq ""} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        set scan_input $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$scan_input eq "" && $next eq ""} {
      error "eco: no scan input after [$anchor getName]"
    }
    set net $next
  }
  set chain_net [$scan_input getNet]
  foreach name $registers {
    set register [inst_named $name]
    [$register findITerm SI] connect $chain_net
    touch $chain_net
    set chain_net [[$register findITerm QN] getNet]
  }
  touch [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $chain_net
  touch $chain_net
  puts "eco: [llength $registers] registers join the chain after [$anchor getName], before [[$scan_input getInst] getName]"
}

# Equal nets of a start net, for the nearest choice once the new cells are placed
set alternatives {}
proc eco_alternatives {root names} {
  dict set ::alternatives $root $names
}

proc net_distance {net x y} {
  set best 1e18
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $best
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc eco_remove {name} {
  global removed
  set inst [inst_named $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      set ::touched [lsearch -all -inline -not -exact $::touched [$net getName]]
      odb::dbNet_destroy $net
    }
  }
}

source $cone_script
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched] nets touched"

# placement
# A new cell starts at the mean of its loads, so that the select behind a late signal sits beside
# the register that it feeds. New loads count once they are placed, from the registers back up
# the cone; a cell with no placed load takes the mean of all the cells that it connects to. The
# fillers come out, every start cell is locked, and legalization places only the new cells.
proc connected_centre {inst loads_only} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || ($loads_only && ![$other isInputSignal])} {
        continue
      }
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new register sits beside the start cells that its new input cone reads, since the register
# that it feeds downstream gets a whole cycle from it.
proc cone_sources {inst} {
  set sources {}
  set seen [list $inst]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set peer [$driver getInst]
      if {$peer in $seen} {
        continue
      }
      lappend seen $peer
      if {[$peer getPlacementStatus] eq "NONE"} {
        if {![[$peer getMaster] isSequential]} {
          lappend queue $peer
        }
      } else {
        lappend sources $peer
      }
    }
  }
  return $sources
}

foreach name $clocked {
  set inst [inst_named $name]
  set sources [cone_sources $inst]
  if {![llength $sources]} {
    error "eco: $name reads no start cell"
  }
  set xs [lmap peer $sources {lindex [$peer getLocation] 0}]
  set ys [lmap peer $sources {lindex [$peer getLocation] 1}]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

foreach name $clocked {
  set inst [inst_named $name]
  set anchor [nearest_register $inst]
  foreach pin {CLK SE} {
    set net [[$anchor findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  puts "eco: $name takes the clock [[[$anchor findITerm CLK] getNet] getName] of [$anchor getName]"
}
if {[llength $chained]} {
  join_chain [nearest_register [inst_named [lindex $chained 0]]] $chained
}

set waiting [lmap inst $new_insts {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set centre [connected_centre $inst 1]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    foreach inst $still {
      set centre [connected_centre $inst 0]
      if {![llength $centre]} {
        error "eco: [$inst getName] connects to no placed cell"
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
    set still {}
  }
  set waiting $still
}

set dbu [$block getDbUnitsPerMicron]
set fillers_removed [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
remove_fillers
puts "eco: the $fillers_removed fillers come out until the new cells are placed"

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_places {}
foreach inst $new_insts {
  dict set start_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# Each new cell's input on a start net takes the nearest of that net's equals, so that a new load
# hangs on a nearby branch of a buffer tree and not on its distant root.
set nearer 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $alternatives [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [net_distance $net $x $y]
    foreach name [dict get $alternatives [$net getName]] {
      set other [net_named $name]
      set distance [net_distance $other $x $y]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr nearer
    }
  }
}
puts "eco: $nearer inputs of new cells move to a nearer equal net"

# A start net that gains a load of a new cell farther than branch_reach from its driver drives
# its new loads through a buffer of their own beside the driver, so that its own loads see one
# more pin and not the new wire. Clock, scan enable and scan chain nets are left as they are.
proc legalize_new_cells {} {
  global start_status
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

set branch_loads {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] in $new_nets || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend branch_loads [$net getName] $iterm
  }
}
set branches 0
set reach [expr {round($branch_reach * $dbu)}]
dict for {name iterms} $branch_loads {
  set net [net_named $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr branches
  set buffer [make_inst eco_rail_branch_$branches $branch_buffer]
  set branch_net [odb::dbNet_create $block eco_rail_branch_net_$branches]
  lappend new_nets [$branch_net getName]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  touch $net
  touch $branch_net
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  dict set start_places [$buffer getName] [$buffer getLocation]
}
legalize_new_cells
puts "eco: $branches start nets drive their new loads through a buffer"

# timing of the new cells on sign-off's parasitics
# Sign-off's parasitics hold no entry for a new net, so a new or touched net takes a load for its
# half-perimeter at wire_cap_per_um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# Only a new net takes it: a start net keeps its parasitics, with estimates for new branches.
proc load_touched_nets {} {
  global touched wire_cap_per_um new_nets
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || $name ni $new_nets} {
      continue
    }
    set_load [expr {[net_span $net] * $wire_cap_per_um}] [get_nets $name]
  }
}

proc eco_endpoints {} {
  global new_insts eco_watch_pins
  set pins [get_pins $eco_watch_pins]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc worst_at {pins side} {
  set worst 1e9
  set worst_pin ""
  foreach scene [sta::scenes] {
    set paths [find_timing_paths -scenes [$scene name] -path_delay $side -to $pins -group_path_count 1000 \
      -endpoint_path_count 1]
    foreach path $paths {
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
  }
  return [list $worst $worst_pin]
}

# drive
# A new cell whose output net spans more than drive_span takes a stronger size of its function,
# since sign-off read up to 364 ps of slew behind a small new inverter on such a net.
proc stronger_master {master} {
  if {![regexp {^(.*?)x(\d+|p\d+)_ASAP7_75t_(R|L|SL)$} $master -> function size flavor]} {
    return ""
  }
  set current [expr {[string match p* $size] ? 0.5 : $size}]
  foreach candidate {2 3 4 5 6 8} {
    if {$candidate > $current} {
      set stronger [[ord::get_db] findMaster ${function}x${candidate}_ASAP7_75t_$flavor]
      if {$stronger ne "NULL"} {
        return $stronger
      }
    }
  }
  return ""
}

set stronger_cells 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[net_span [$iterm getNet]] > $drive_span} {
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        $inst swapMaster $master
        incr stronger_cells
      }
    }
  }
}
legalize_new_cells
puts "eco: $stronger_cells new cells on long nets take a stronger size"

load_touched_nets
set endpoints [eco_endpoints]
lassign [worst_at $endpoints max] setup_slack setup_pin
lassign [worst_at $endpoints min] hold_slack hold_pin
puts [format "eco: new paths before repair, setup %.1f ps at %s, hold %.1f ps at %s" $setup_slack $setup_pin $hold_slack $hold_pin]

# setup: the new cells on a failing path take the fastest flavor
if {$setup_slack < $eco_setup_margin} {
  foreach inst $new_insts {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> size]} {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
    }
  }
  lassign [worst_at $endpoints max] setup_slack setup_pin
  puts [format "eco: new cells in the fastest flavor, setup %.1f ps at %s" $setup_slack $setup_pin]
}

# hold: a delay cell in front of each failing new endpoint, one at a time
set delays 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  lassign [worst_at $endpoints min] hold_slack hold_pin
  if {$hold_slack >= $eco_hold_margin} {
    break
  }
  regexp {^(.*)/([^/]+)$} $hold_pin -> inst_name pin_name
  set iterm [[inst_named $inst_name] findITerm $pin_name]
  set input_net [$iterm getNet]
  incr delays
  set delay [make_inst eco_hold_$delays $hold_delay_cell]
  set output_net [odb::dbNet_create $block eco_hold_net_$delays]
  lappend new_nets eco_hold_net_$delays
  $iterm disconnect
  $iterm connect $output_net
  [$delay findITerm A] connect $input_net
  [$delay findITerm Y] connect $output_net
  lappend touched [$input_net getName] [$output_net getName]
  lassign [[$iterm getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  dict set start_places [$delay getName] [$delay getLocation]
  foreach inst [$block getInsts] {
    if {$inst ne $delay && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  load_touched_nets
  set endpoints [eco_endpoints]
  puts [format "eco: hold %.1f ps at %s takes %s" $hold_slack $hold_pin [$delay getName]]
  if {[lindex [worst_at $endpoints max] 0] < $eco_setup_margin} {
    puts "eco: the delays reach the setup margin, so hold repair stops"
    break
  }
}
lassign [worst_at $endpoints max] setup_slack setup_pin
lassign [worst_at $endpoints min] hold_slack hold_pin
puts [format "eco: new paths after repair, setup %.1f ps at %s, hold %.1f ps at %s" $setup_slack $setup_pin $hold_slack $hold_pin]

report_watch_pins $eco_dir/eco_after_paths.txt

# moves
# A new cell's distance from where it started; a start cell must not move at all.
set moves [open $eco_dir/eco_moves.txt w]
foreach inst $new_insts {
  lassign [dict get $start_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  puts $moves [format "new %s %s at (%.3f, %.3f), %.2f um from its start point" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}
set start_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name] && [$inst getLocation] ne [dict get $start_location $name]} {
    lassign [dict get $start_location $name] x0 y0
    lassign [$inst getLocation] x y
    puts $moves [format "start %s moved %.2f um" $name [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
    incr start_moved
  }
}
close $moves
if {$start_moved} {
  error "eco: $start_moved start cells moved, listed in $eco_dir/eco_moves.txt"
}

# routing
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_high
# Overflow is left to the detailed router, since the global router's own rounds against it
# reroute untouched nets around the congestion, up to 120 um longer.
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -droute_end_iter $route_iterations -verbose 1

# detours
# The router moves untouched neighbours of the new wires, and some came back over 50 um longer,
# with a slower path behind them. An untouched net that grew by more than detour_limit is routed
# again on its own. That did not bring them back to their length, and the flavors of the next
# stage recover the slack that they cost.
set detours [open $eco_dir/eco_detours.txt w]
for {set round 0} {$round < $detour_rounds} {incr round} {
  set names {}
  set dbu [$block getDbUnitsPerMicron]
  dict for {name length} $start_length {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $touched} {
      continue
    }
    set grown [expr {([wire_length $net] - $length) / double($dbu)}]
    if {$grown > $detour_limit} {
      lappend names $name
      puts $detours [format "round %d: %s %.1f um longer" $round $name $grown]
    }
  }
  puts "eco: [llength $names] untouched nets came back over $detour_limit um longer"
  if {![llength $names]} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental -congestion_iterations 0 -allow_congestion
  detailed_route -droute_end_iter $route_iterations -verbose 1
}
close $detours

# leftover markers
# The wires of every signal net in a marker of the router's check are removed and routed again.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return $names
}

for {set round 0} {$round < $marker_rounds} {incr round} {
  router_check $eco_dir/eco_drc.rpt
  set names [marker_nets $eco_dir/eco_drc.rpt]
  puts "eco: [llength $names] nets in the router's markers"
  if {![llength $names]} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_iterations 0 -allow_congestion
  detailed_route -droute_end_iter $route_iterations -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
router_check $eco_dir/final_drc.rpt

# The database goes out before extraction, which drops the router's patches.
write_db $eco_dir/routed.odb

# The flow's own extraction of the routed ECO, on which the flavors are chosen next
extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc
extraction_despite_faults
write_spef $eco_dir/routed.spef
read_spef $eco_dir/routed.spef
write_scene_summary $eco_dir/routed_scenes.txt
report_watch_pins $eco_dir/routed_paths.txt

# summary
set summary [open $eco_dir/eco_summary.txt w]
puts $summary "cells added: [llength $new_insts] (delay cells for hold: $delays)"
puts $summary "cells removed: [llength $removed]"
foreach entry $removed {
  puts $summary "  removed [lindex $entry 0] ([lindex $entry 1])"
}
puts $summary "fillers removed and placed again: $fillers_removed"
puts $summary "nets rerouted: [llength $touched]"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts $summary "  rerouted $name ([llength [$net getITerms]] pins)"
  }
}
puts $summary [format "new paths on sign-off's parasitics: setup %.1f ps at %s" $setup_slack $setup_pin]
puts $summary [format "new paths on sign-off's parasitics: hold %.1f ps at %s" $hold_slack $hold_pin]
close $summary
