# Setup and hold slack across the levels, timed flat from every level's netlist and parasitics
source scripts/own_checks.tcl

set design_top [required_env DESIGN_TOP]
set clock_mode [required_env CLOCK_MODE]
# The base grade's run of the functional mode is named apart from the fast grade's.
set run_name [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : $clock_mode}]
set lib_corner [required_env CORNER]

read_macro_lefs {}
read_corner_libs $lib_corner
set spefs [expr {[info exists ::env(SPEFS)] ? $::env(SPEFS) : ""}]
if {$spefs eq ""} {
  puts "note: no parasitics read, wires are ideal"
}
read_flat_design $design_top [required_env NETLISTS]
read_parasitics $spefs
read_mode_sdc [required_env MODE_SDC]

# The top's SDC leaves the clock crossings inside a partition to the partition's own SDC, so we
# read that SDC's exceptions between clocks and apply them to the clocks at each copy's ports.
proc partition_clock_exceptions {sdc} {
  set reader [interp create -safe]
  $reader eval {
    proc unknown {args} {
      return ""
    }
    proc get_ports {args} {
      return [lmap name [lindex $args end] {string cat port: $name}]
    }
    proc get_clocks {args} {
      return [lmap name [lindex $args end] {string cat clock: $name}]
    }
    set clock_ports {}
    proc create_clock {args} {
      set index [lsearch -exact $args -name]
      foreach port [lindex $args end] {
        set port [string range $port 5 end]
        dict lappend ::clock_ports [expr {$index < 0 ? $port : [lindex $args $index+1]}] $port
      }
    }
    # Only exceptions whose every object is a clock are kept.
    set exceptions {}
    proc record {command arguments} {
      set clocks 0
      foreach argument $arguments {
        foreach item $argument {
          if {[string match port:* $item] || $item in {-through -rise_through -fall_through}} {
            return
          }
          if {[string match clock:* $item]} {
            incr clocks
          }
        }
      }
      if {$clocks > 0} {
        lappend ::exceptions [list $command {*}$arguments]
      }
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      proc $command {args} "record $command \$args"
    }
  }
  set channel [open [required_file $sdc]]
  $reader eval [read $channel]
  close $channel
  set result [list [$reader eval {set clock_ports}] [$reader eval {set exceptions}]]
  interp delete $reader
  return $result
}

# The top's clock at a partition port, from the pins on the port's net inside the copy
proc clock_at {pin_name} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $pin_name]] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {[llength $clocks] != 1} {
    fail_check "$pin_name carries [llength $clocks] clocks, so the partition's crossings can't be mapped"
  }
  return [lindex $clocks 0]
}

# pairs of partition instance and SDC
set partition_sdcs [expr {[info exists ::env(PARTITION_SDCS)] ? $::env(PARTITION_SDCS) : ""}]
foreach {path sdc} $partition_sdcs {
  set copy [get_cells -quiet $path]
  if {$copy eq ""} {
    fail_check "no partition instance $path for $sdc"
  }
  if {![info exists read_exceptions($sdc)]} {
    set read_exceptions($sdc) [partition_clock_exceptions $sdc]
  }
  lassign $read_exceptions($sdc) clock_ports exceptions
  foreach exception $exceptions {
    set mapped {}
    foreach argument [lrange $exception 1 end] {
      if {[string match clock:* [lindex $argument 0]]} {
        set argument [get_clocks [lmap item $argument {
          set name [string range $item 6 end]
          if {![dict exists $clock_ports $name]} {
            fail_check "clock $name of $sdc has no port"
          }
          clock_at $path/[lindex [dict get $clock_ports $name] 0]
        }]]
      }
      lappend mapped $argument
    }
    [lindex $exception 0] {*}$mapped
  }
  puts "note: [llength $exceptions] clock exceptions of $sdc applied to $path"
}

# The SDC sets loads, which count only once the parasitics are read again.
read_parasitics $spefs

if {$spefs ne ""} {
  check_annotation
}
if {[info exists ::env(PARASITICS_NOTE)]} {
  puts "note: $::env(PARASITICS_NOTE)"
}

# For the table of path classes (scripts/path_classes.py), PATH_REPORT names a file that gets
# every setup endpoint (hold with PATH_REPORT_DELAY=min, through PATH_REPORT_THROUGH) below PATH_REPORT_SLACK_PS, its worst path with input pins and clock
# network delays, and the run ends there without a verdict.
if {[info exists ::env(PATH_REPORT)]} {
  set report_through [expr {[info exists ::env(PATH_REPORT_THROUGH)] ? [list -through [get_pins $::env(PATH_REPORT_THROUGH)]] : {}}]
  report_checks -path_delay [expr {[info exists ::env(PATH_REPORT_DELAY)] ? $::env(PATH_REPORT_DELAY) : "max"}] \
    -group_path_count 200000 -endpoint_path_count 1 {*}$report_through \
    -slack_max [expr {[info exists ::env(PATH_REPORT_SLACK_PS)] ? $::env(PATH_REPORT_SLACK_PS) : 0}] \
    -fields {input_pin} -format full -digits 1 > $::env(PATH_REPORT)
  puts "path report: $::env(PATH_REPORT)"
  exit 0
}

# Port budgets are set against the mean clock arrival at the level's registers, and the flat
# design adds the partitions' registers to that mean, which moves the budgets. So at a level with
# partitions the paths from and to its ports are grouped apart and only reported, and the
# level's own timing judges them.
proc is_port_path {path} {
  return [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0
    || [string first / [get_full_name [get_property $path endpoint]]] < 0}]
}

set judge_ports [expr {$partition_sdcs eq ""}]
if {!$judge_ports} {
  group_path -name input_ports -from [all_inputs -no_clocks]
  group_path -name output_ports -to [all_outputs]
}

# Setup is judged at the slow corner, hold at every corner.
set sides [expr {$lib_corner eq "SS" ? {max min} : {min}}]
set failures 0
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst_path ""
  set worst_port_path ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {!$judge_ports && [is_port_path $path]} {
      if {$worst_port_path eq "" || [get_property $path slack] < [get_property $worst_port_path slack]} {
        set worst_port_path $path
      }
    } elseif {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  if {$worst_path eq ""} {
    fail_check "no $check paths in $run_name at $lib_corner"
  }
  set worst [get_property $worst_path slack]
  puts [format "worst %s path: %s -> %s" $check \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
  if {$worst_port_path ne ""} {
    puts [format "note: worst %s path at a port, not judged here: %s -> %s" $check \
      [get_full_name [get_property $worst_port_path startpoint]] [get_full_name [get_property $worst_port_path endpoint]]]
    puts [format "FIGURE %s_port_wns_%s_%s_ps %.1f" $check $run_name $lib_corner [get_property $worst_port_path slack]]
  }

  # The total covers every path. It is read last, since it reruns the search and frees the paths above.
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "FIGURE %s_wns_%s_%s_ps %.1f" $check $run_name $lib_corner $worst]
  puts [format "FIGURE %s_tns_%s_%s_ps %.1f" $check $run_name $lib_corner $total]
  if {$worst < 0} {
    incr failures
  }
}

puts "flat timing ($run_name, $lib_corner): [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
