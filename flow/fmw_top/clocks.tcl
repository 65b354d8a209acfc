# Clock arrival helpers of the top: registers, branches, SRAM pins and partition pins

proc pin_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}

proc master_of_pin {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Clock pins of the top's own registers and clock gates on a clock: {min max mean count}
proc register_arrivals {clock {side max}} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [master_of_pin $pin]
    if {[string match fakeregfile_* $master] || $master eq "fmw_port"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_${side}_rise]
  }
  if {![llength $arrivals]} {
    return {}
  }
  set total [tcl::mathop::+ {*}$arrivals]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [llength $arrivals]]
}

# A partition's own insertion delay from its timing view, at the slew on its clock pin
proc partition_insertion {lib pin slew} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set index [dict get $templates $template]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Insertion delay and skew of each clock at the slow corner, the partitions' registers counted
# through their views, and the SRAM clock pins' lead on the top's registers
proc write_clock_summary {file} {
  global partition_dir
  set summary [open $file w]
  foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
    set top [register_arrivals $clock]
    set low 1e9
    set high -1e9
    if {[llength $top]} {
      lassign $top low high mean count
      puts $summary [format "%-10s top registers  %5d  insertion %6.1f to %6.1f ps  mean %6.1f  skew %5.1f ps" \
        $clock $count $low $high $mean [expr {$high - $low}]]
    }
    foreach pin [get_pins {u_port*/core_clk u_port*/port_clk}] {
      if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      lassign [partition_insertion $partition_dir/fmw_port_ss.lib [lindex [split [get_full_name $pin] /] end] $slew] inner_low inner_high
      set first [expr {$arrival + $inner_low}]
      set last [expr {$arrival + $inner_high}]
      puts $summary [format "%-10s %-14s pin %6.1f ps  registers %6.1f to %6.1f ps" $clock [get_full_name $pin] $arrival $first $last]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    puts $summary [format "%-10s both levels    insertion %6.1f ps  skew %5.1f ps" $clock $high [expr {$high - $low}]]
  }
  set leads {}
  set mean [lindex [register_arrivals core_clk] 2]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match fakeregfile_* [master_of_pin $pin]]} {
      lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
    }
  }
  if {[llength $leads]} {
    puts $summary [format "core_clk   SRAM pins %d     ahead of the registers' mean by %.1f to %.1f ps" \
      [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  close $summary
}

# First and last arrival at a partition's registers on core_clk: its pin plus its own insertion
# delay from the slow view
proc partition_register_arrival {iterm} {
  global partition_dir
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set arrival [get_property $pin arrival_max_rise]
  lassign [partition_insertion $partition_dir/fmw_port_ss.lib core_clk [get_property $pin slew_max_rise]] inner_low inner_high
  return [list [expr {$arrival + $inner_low}] [expr {$arrival + $inner_high}]]
}

# A chain of clock buffers from a net's driver to a pin, with the given number of buffers spaced
# evenly along the way. The way runs upright to the height level_y, across, and upright again to
# the pin. Returns the buffers.
proc build_clock_chain {source_net iterm stages master prefix level_y} {
  set block [ord::get_db_block]
  lassign [[$source_net getFirstOutput] getAvgXY] found start_x start_y
  lassign [$iterm getAvgXY] found end_x end_y
  set first [expr {abs($start_y - $level_y)}]
  set across [expr {abs($start_x - $end_x)}]
  set last [expr {abs($level_y - $end_y)}]
  set length [expr {$first + $across + $last}]
  set net $source_net
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set way [expr {$length * ($stage - 0.5) / $stages}]
    if {$way <= $first} {
      set x $start_x
      set y [expr {$start_y + ($level_y > $start_y ? 1 : -1) * $way}]
    } elseif {$way <= $first + $across} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($way - $first)}]
      set y $level_y
    } else {
      set x $end_x
      set y [expr {$level_y + ($end_y > $level_y ? 1 : -1) * ($way - $first - $across)}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer$stage]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  $iterm connect $net
  return $buffers
}
