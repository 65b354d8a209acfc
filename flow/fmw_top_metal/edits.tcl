# Metal-only ECO: the patched cones are wired onto free spares, and the gates that no longer drive
# anything are tied low as new spares. No cell is added, moved or resized.
source flow/fmw_top/setup.tcl
source flow/fmw_top_metal/setup.tcl
source $::env(LAYOUT_STEPS)

read_db $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set lost_loads {}
set clocked_spares {}

# generated edit lines
proc metal_net {name} {
  odb::dbNet_create $::block $name
  lappend ::changed $name
}

proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc metal_net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

# A spare leaves its tie nets on the pins that the gate uses, and a spare flop also on its clock.
# The scan pins of a spare flop stay tied, so that it stays out of the chains.
proc metal_take {name pins} {
  set inst [metal_inst $name]
  if {[[$inst getMaster] isSequential]} {
    lappend pins CLK
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::changed [$net getName]
      $iterm disconnect
    }
  }
}

# A spare flop takes the clock net of the nearest start register on a leaf of the functional tree.
proc metal_clock {name} {
  set inst [metal_inst $name]
  lassign [$inst getLocation] x y
  set best_distance 1e18
  set best_net NULL
  foreach other [$::block getInsts] {
    if {![regexp {^SDFH} [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_\d+_core_clk$} [$clock getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $clock
    }
  }
  [$inst findITerm CLK] connect $best_net
  lappend ::changed [$best_net getName]
  lappend ::clocked_spares [list $name [$best_net getName]]
}

proc metal_connect {inst pin net} {
  set iterm [[metal_inst $inst] findITerm $pin]
  set net [metal_net_named $net]
  $iterm connect $net
  lappend ::changed [$net getName]
}

proc metal_reconnect {inst pin net} {
  set iterm [[metal_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::changed [$old getName]
  lappend ::lost_loads [$old getName]
  $iterm connect [metal_net_named $net]
  lappend ::changed $net
}

# The patch names the gates that it leaves without a load; the retirement below must find them.
set expected_retired {}
proc metal_retire {name} {
  lappend ::expected_retired $name
}

source $metal_dir/metal_edits.tcl

# tie cells of the spare groups, for the retired gates
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend ties [list $x $y [$iterm getNet]]
      }
    }
  }
}

# retired gates
# A start gate whose output has no load left is cut from its nets, and its inputs go to the nearest
# tie net, so that it stays in place as a spare. Its input nets may then lose their last load too.
set retired {}
set waiting $lost_loads
while {[llength $waiting]} {
  set name [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$driver getLocation] x y
  set nearest [lindex [lsort -real -index 0 [lmap tie $ties {list [expr {hypot([lindex $tie 0] - $x, [lindex $tie 1] - $y)}] [lindex $tie 2]}]] 0 1]
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend changed [$input getName]
      lappend waiting [$input getName]
      $iterm connect $nearest
      lappend changed [$nearest getName]
    }
  }
  odb::dbNet_destroy $net
  lappend retired [list [$driver getName] [[$driver getMaster] getName] [$nearest getName]]
}

set retired_names [lmap entry $retired {lindex $entry 0}]
foreach name $expected_retired {
  if {$name ni $retired_names} {
    error "metal: $name was to lose its last load, but still drives one"
  }
}

# Changed nets lose their wires, to be routed again with every other wire held.
set changed [lsort -unique $changed]
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}

set nets_file [open $metal_dir/changed_nets.txt w]
puts $nets_file [join $routed \n]
close $nets_file

# A tie net whose every load the patch took keeps its driver alone, and has no parasitics.
set no_load {}
foreach name $routed {
  set net [$block findNet $name]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {!$loads} {
    lappend no_load $name
  }
}
set no_load_file [open $metal_dir/no_load_nets.txt w]
puts $no_load_file [join $no_load \n]
close $no_load_file
set retired_file [open $metal_dir/retired_gates.txt w]
puts $retired_file "gate master tie_net"
foreach entry $retired {
  puts $retired_file [join $entry " "]
}
close $retired_file
set clocked_file [open $metal_dir/clocked_spares.txt w]
puts $clocked_file "spare clock_net"
foreach entry $clocked_spares {
  puts $clocked_file [join $entry " "]
}
close $clocked_file
puts "metal: [llength $routed] nets to route, [llength $retired] gates retired as spares, [llength $clocked_spares] spare flops clocked"

write_def $metal_dir/patched.def
