# Routes the changed nets of a patched top DEF while every other net keeps its wires
# setup.tcl takes the thread count from FLOW_THREADS, which a run outside make lacks.
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) [ord::thread_count]
}
source flow/fmw_top/setup.tcl
source [expr {[info exists ::env(LAYOUT_STEPS)] ? $::env(LAYOUT_STEPS) : "tools/layout_steps.tcl"}]

set def_in $::env(ROUTE_DEF_IN)
set def_out $::env(ROUTE_DEF_OUT)
set report_file $::env(ROUTE_REPORT)
set start_time [clock seconds]

read_asap7_lefs
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $partition_dir/fmw_port.lef
read_def $def_in
set block [ord::get_db_block]

# changed nets
set changed {}
set file [open $::env(ROUTE_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || $name in $changed} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_changed_nets: net $name is not in $def_in"
  }
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    error "route_changed_nets: net $name is a [$net getSigType] net"
  }
  lappend changed $name
}
close $file

# A changed net that still has wires in the patched DEF is routed again whole, since the router
# would otherwise keep what is left.
set stale {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend stale $name
  }
}

# held nets
# Each regular wire becomes special wiring of exactly its own shapes, vias and end extensions
# included. The router takes special wiring as fixed, where it would move regular wires of
# untouched nets and stall on FIXED ones.
set held_nets {}
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $special_wire {*}$shape NONE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
  $net setSpecial
  lappend held_nets $net
}

# box count, coordinate sum and regular wires of the held nets
proc held_wiring_digest {nets} {
  set boxes 0
  set sum 0
  set wired 0
  foreach net $nets {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        incr boxes
        set sum [expr {($sum * 31 + [$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]) % 2305843009213693951}]
      }
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return [list $boxes $sum $wired]
}

set held_digest [held_wiring_digest $held_nets]
puts "route_changed_nets: [llength $held_nets] nets held as special wiring, $held_shapes shapes"

# routing
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M5-${max_routing_layer}
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_high
set drc_file [file rootname $def_out]_drc.rpt
global_route -allow_congestion -congestion_report_file [file rootname $def_out]_congestion.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $drc_file -verbose 1

# The held wiring must come out of routing exactly as it went in.
set routed_digest [held_wiring_digest $held_nets]
if {$routed_digest ne $held_digest} {
  error "route_changed_nets: the router changed held wiring (shapes, coordinate sum, regular wires: $held_digest before, $routed_digest after)"
}

write_def $def_out

# report
set dbu [$block getDbUnitsPerMicron]
set drc [open $drc_file]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set report [open $report_file w]
puts $report "patched DEF: $def_in"
puts $report "routed DEF: $def_out"
puts $report "nets held as special wiring: [llength $held_nets] ($held_shapes shapes)"
if {[llength $unrouted]} {
  puts $report "held nets of two pins or more without wires: $unrouted"
}
puts $report "changed nets routed: [llength $changed]"
if {[llength $stale]} {
  puts $report "changed nets whose old wires were removed first: $stale"
}
puts $report "router violations left: $markers"
puts $report "run time: [expr {[clock seconds] - $start_time}] s"
puts $report ""
puts $report [format "%-40s %5s %10s %5s" net pins "length um" vias]
set total 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  set vias [expr {$wire eq "NULL" ? 0 : [llength [lsearch -all [lmap shape [wire_shapes $wire] {llength $shape}] 3]]}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $report [format "%-40s %5d %10.2f %5d" $name $pins $length $vias]
}
puts $report [format "%-40s %5s %10.2f" total "" $total]
close $report
