# Clock skew and insertion delay by domain and level, and clock tree slew against the SDC's clock-path limit
source scripts/own_checks.tcl

set design_top [required_env DESIGN_TOP]
set clock_mode [required_env CLOCK_MODE]
set lib_corner [required_env CORNER]
set mode_sdc [required_file [required_env MODE_SDC]]
set measure_tree [expr {[info exists ::env(MEASURE_TREE)] && $::env(MEASURE_TREE)}]
set sram_pattern fakeregfile_*

set skew_target 80.0
set cross_level_skew_target 100.0
set insertion_target 350.0
set partition_insertion_target 595.0

# clock-path slew limit
# Only a set_max_transition with -clock_path counts here; data-path limits are for the sign-off run.
set slew_limit ""
set handle [open $mode_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> slew_limit]} {
      fail_check "can't read the clock-path slew limit in: $line"
    }
  }
}
close $handle
if {!$measure_tree && $slew_limit eq ""} {
  puts "clock tree ($clock_mode, $lib_corner): no clock-path slew limit in $mode_sdc, nothing to measure"
  puts "clock tree ($clock_mode, $lib_corner): PASS"
  exit 0
}

read_macro_lefs {}
read_corner_libs $lib_corner
set spefs [expr {[info exists ::env(SPEFS)] ? $::env(SPEFS) : ""}]
read_flat_design $design_top [required_env NETLISTS]
read_parasitics $spefs
read_mode_sdc $mode_sdc
# The SDC sets loads, which count only once the parasitics are read again.
read_parasitics $spefs
if {[info exists ::env(PARASITICS_NOTE)]} {
  puts "note: $::env(PARASITICS_NOTE)"
}

set failures 0
proc judge {name value limit} {
  puts [format "FIGURE %s %.1f" $name $value]
  if {$value > $limit} {
    puts [format "FAIL: %s is %.1f ps, over %.1f" $name $value $limit]
    incr ::failures
  }
}

# The level of a register is the partition instance that holds it, or the design itself.
proc level_of {pin} {
  if {[regexp {^(u_port\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return $::design_top
}

if {$measure_tree} {
  set sram_arrivals {}
  set core_arrivals {}
  set core_pins {}
  set groups {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail_check "no clock arrival at [get_full_name $pin]"
      }
      if {[string match $sram_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_arrivals $arrival
        continue
      }
      dict lappend groups "$clock_name [level_of $pin]" $arrival
      if {$clock_name eq "core_clk"} {
        lappend core_arrivals $arrival
        if {[level_of $pin] eq $::design_top} {
          lappend core_pins [list $arrival [get_full_name $pin]]
        }
      }
    }
  }
  if {[dict size $groups] == 0} {
    fail_check "no clocked registers in $design_top"
  }

  # skew and insertion by domain and level
  dict for {group arrivals} $groups {
    lassign $group clock_name level
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    judge skew_${clock_name}_${level}_ps [expr {$latest - $earliest}] $skew_target
    set limit [expr {$clock_name eq "core_clk" && $level ne $design_top ? $partition_insertion_target : $insertion_target}]
    judge insertion_${clock_name}_${level}_ps $latest $limit
    puts [format "%-10s %-8s %6d registers, arrival %.1f to %.1f ps" $clock_name $level [llength $arrivals] $earliest $latest]
  }

  # the extremes of the level's own core_clk registers, for tracing a change of skew
  set core_pins [lsort -real -index 0 $core_pins]
  foreach {side entries} [list earliest [lrange $core_pins 0 4] latest [lrange $core_pins end-4 end]] {
    foreach entry $entries {
      puts [format "note: %s core_clk register of %s %.1f ps %s" $side $design_top {*}$entry]
    }
  }

  # core_clk across the levels
  set levels [lsort -unique [lmap group [dict keys $groups] {lindex $group 1}]]
  if {[llength $levels] > 1 && [llength $core_arrivals] > 0} {
    set core_arrivals [lsort -real $core_arrivals]
    judge skew_core_clk_across_levels_ps [expr {[lindex $core_arrivals end] - [lindex $core_arrivals 0]}] $cross_level_skew_target
  }

  # The SRAMs are clocked early on purpose, so we report how far ahead of the mean register they are.
  if {[llength $sram_arrivals] > 0} {
    set registers [dict get $groups "core_clk $design_top"]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set sram_arrivals [lsort -real $sram_arrivals]
    puts [format "FIGURE sram_clock_lead_min_ps %.1f" [expr {$mean - [lindex $sram_arrivals end]}]]
    puts [format "FIGURE sram_clock_lead_max_ps %.1f" [expr {$mean - [lindex $sram_arrivals 0]}]]
  }
}

# clock tree slew
# Every pin after the clock ports, through buffers, inverters, gates and muxes, to the register and macro clock pins.
if {$slew_limit ne ""} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set visited {}
  set worst -1.0
  set worst_pin ""
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier {*}[get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew ne "" && $slew > $slew_limit} {
        puts [format "FAIL: slew %.1f ps at %s, over %s" $slew $name $slew_limit]
        incr failures
      }
      if {[dict exists $sinks $name]} {
        continue
      }
      # The pins of a net are its leaf pins in every level, so the partitions need no step of their own.
      if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
        set cell [get_cells -of_objects $pin]
        if {![string match $sram_pattern [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      } else {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
      }
    }
    set frontier $next
  }
  if {$worst_pin eq ""} {
    fail_check "no clock tree pin found to measure"
  }
  puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $clock_mode $lib_corner $worst]
  puts "worst clock slew at $worst_pin, [dict size $visited] pins traced, limit $slew_limit ps"
}

puts "clock tree ($clock_mode, $lib_corner): [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
