# fmw_top timing ECO on the routed database, then the final database, netlist and parasitics
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/routed.odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
set_asap7_rc
source $::env(LAYOUT_STEPS)
extraction_rules $platform_dir/rcx_patterns.rules
check_asap7_rc

# repair on extracted wires
# The fillers go first to leave room for new cells, and come back once the rounds are routed.
remove_fillers
routed_timing_repair $eco_setup_margin $hold_margin $eco_rounds

# SRAM clock lead
# The taps were chosen on estimated wires. On extracted ones, each tap buffer and the delay
# chain of its own in front of it take the threshold flavors that bring the farthest of its
# macros closest to the planned lead. The flavors share a footprint and pins, so no wire changes.
# A tap still over 8 ps late in its fastest flavors loses the delay next to it (one tap stayed
# 12 ps late), and its clock net is routed again before the flavors are chosen once more.
proc swap_flavor {inst flavor} {
  set size [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
}

proc tap_chain {buffer} {
  set chain {}
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match "[$buffer getName]_delay*" [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

# Returns the taps that stay late by over 8 ps.
proc choose_tap_flavors {target} {
  set late {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![regexp {^sram_clock_buffer\d+$} [$buffer getName]]} {
      continue
    }
    # The tap drives the SRAM pins' clock gates, so the lead is taken at the pins behind them.
    set sram_pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set gate [$iterm getInst]
      if {$gate eq $buffer} {
        continue
      }
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] ne $gate} {
          lappend sram_pins $load
        }
      }
    }
    set chain [tap_chain $buffer]
    foreach inst [concat [list $buffer] $chain] {
      unset_dont_touch [get_cells [$inst getName]]
    }
    set best {}
    set best_error 1e9
    foreach tap_flavor {SL L R} {
      foreach chain_flavor [expr {[llength $chain] ? {SL L R} : {none}}] {
        swap_flavor $buffer $tap_flavor
        foreach inst $chain {
          swap_flavor $inst $chain_flavor
        }
        set errors [lmap sram_pin $sram_pins {expr {[pin_arrival $sram_pin] - $target}}]
        set error [tcl::mathfunc::max {*}[lmap value $errors {expr {abs($value)}}]]
        if {$error < $best_error} {
          set best [list $tap_flavor $chain_flavor]
          set best_error $error
          set best_late [tcl::mathfunc::max {*}$errors]
        }
      }
    }
    lassign $best tap_flavor chain_flavor
    swap_flavor $buffer $tap_flavor
    foreach inst $chain {
      swap_flavor $inst $chain_flavor
    }
    foreach inst [concat [list $buffer] $chain] {
      set_dont_touch [get_cells [$inst getName]]
    }
    puts [format "clock: SRAM tap %s as %s with %d delays as %s, %.1f ps from the aim" [$buffer getName] \
      $tap_flavor [llength $chain] $chain_flavor $best_error]
    if {$best_late > 8.0 && [llength $chain] && $tap_flavor eq "SL"} {
      lappend late $buffer
    }
  }
  return $late
}

extraction_despite_faults
set sram_target [expr {[lindex [register_arrivals core_clk] 2] - $sram_clock_lead}]
set late_taps [choose_tap_flavors $sram_target]
if {[llength $late_taps]} {
  global_route -start_incremental
  foreach buffer $late_taps {
    set delay [lindex [tap_chain $buffer] 0]
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach inst [list $delay $buffer] {
      unset_dont_touch [get_cells [$inst getName]]
    }
    foreach net [list $input_net $output_net] {
      unset_dont_touch [get_nets [$net getName]]
    }
    set tap_input [$buffer findITerm A]
    $tap_input disconnect
    $tap_input connect $input_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$input_net getName]]
    set wire [$input_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "clock: [$buffer getName] loses its delay next to it"
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -verbose 1
  extraction_despite_faults
  choose_tap_flavors $sram_target
}

# strip leaf flavors
# The strip's leaves were aimed early on estimated wires (strip_route_allowance), since routing
# moved single leaves by -14 to +20 ps against the rest of the tree. On extracted wires each leaf's
# delays, and a register leaf's buffer, take the flavors that bring the mean of its registers
# closest to the top's register mean. The flavors share a footprint and pins, so no wire changes.
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend registers $iterm
    } else {
      lappend registers {*}[registers_below [$output getNet]]
    }
  }
  return $registers
}

proc leaf_mean {registers} {
  set arrivals [lmap iterm $registers {pin_arrival $iterm}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Each leaf's delays, and its buffer, take their flavors. Returns the last delay of each leaf that
# stays over 8 ps late in its fastest flavors.
proc tune_strip_leaves {} {
  set block [ord::get_db_block]
  set target [lindex [register_arrivals core_clk] 2]
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp {^(strip_leaf_buffer\d+|strip_gate\d+)_delay} [$inst getName] -> leaf]} {
      dict lappend chains $leaf $inst
    } elseif {[regexp {^strip_leaf_buffer\d+$} [$inst getName]] && ![dict exists $chains [$inst getName]]} {
      dict set chains [$inst getName] {}
    }
  }
  set errors_before {}
  set errors_after {}
  set late {}
  dict for {leaf chain} $chains {
    set buffer [$block findInst $leaf]
    # The chain's last delay drives no other delay of the chain.
    set last ""
    foreach inst $chain {
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
      if {![llength [lsearch -all -glob $loads ${leaf}_delay*]]} {
        set last $inst
      }
    }
    if {$buffer ne "NULL"} {
      set registers [registers_below [[$buffer findITerm Y] getNet]]
    } else {
      set registers [registers_below [[$last findITerm Y] getNet]]
    }
    set error [expr {[leaf_mean $registers] - $target}]
    lappend errors_before $error
    if {abs($error) > 4.0} {
      set tunables [concat $chain [expr {$buffer ne "NULL" ? [list $buffer] : {}}]]
      foreach inst $tunables {
        unset_dont_touch [get_cells [$inst getName]]
      }
      set best {}
      set best_error 1e9
      foreach chain_flavor [expr {[llength $chain] ? {SL L R} : {none}}] {
        foreach buffer_flavor [expr {$buffer ne "NULL" ? {SL L R} : {none}}] {
          foreach inst $chain {
            swap_flavor $inst $chain_flavor
          }
          if {$buffer ne "NULL"} {
            swap_flavor $buffer $buffer_flavor
          }
          set trial [expr {abs([leaf_mean $registers] - $target)}]
          if {$trial < $best_error} {
            set best [list $chain_flavor $buffer_flavor]
            set best_error $trial
          }
        }
      }
      lassign $best chain_flavor buffer_flavor
      foreach inst $chain {
        swap_flavor $inst $chain_flavor
      }
      if {$buffer ne "NULL"} {
        swap_flavor $buffer $buffer_flavor
      }
      foreach inst $tunables {
        set_dont_touch [get_cells [$inst getName]]
      }
      set error [expr {[leaf_mean $registers] - $target}]
    }
    lappend errors_after $error
    if {$error > 8.0 && $last ne ""} {
      lappend late $last
    }
  }
  puts [format "clock: %d strip leaves from %.1f to %.1f ps off the registers' mean, %.1f to %.1f ps after their flavors" \
    [dict size $chains] [tcl::mathfunc::min {*}$errors_before] [tcl::mathfunc::max {*}$errors_before] \
    [tcl::mathfunc::min {*}$errors_after] [tcl::mathfunc::max {*}$errors_after]]
  return $late
}

# A leaf still over 8 ps late loses the last delay of its chain, and its net is routed again
# before the flavors are chosen once more, for up to two rounds: at 842.1 ps single leaves ended
# 33 to 42 ps late (runs b1 and b4) and held the top's latest registers over the 350 ps insertion
# limit, and one round left them up to 20.8 ps late.
set block [ord::get_db_block]
if {$strip_clock_branch} {
  set late_delays [tune_strip_leaves]
  for {set round 0} {$round < 2 && [llength $late_delays]} {incr round} {
    global_route -start_incremental
    foreach delay $late_delays {
      set input_net [[$delay findITerm A] getNet]
      set output_net [[$delay findITerm Y] getNet]
      unset_dont_touch [get_cells [$delay getName]]
      foreach net [list $input_net $output_net] {
        unset_dont_touch [get_nets [$net getName]]
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          # The strip's buffers are kept from repair, so each is freed for the move and kept again.
          set load [[$iterm getInst] getName]
          set kept [string match strip_* $load]
          if {$kept} {
            unset_dont_touch [get_cells $load]
          }
          $iterm disconnect
          $iterm connect $input_net
          if {$kept} {
            set_dont_touch [get_cells $load]
          }
        }
      }
      puts "clock: [$delay getName] taken out of its strip leaf"
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output_net
      set_dont_touch [get_nets [$input_net getName]]
      set wire [$input_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -verbose 1
    extraction_despite_faults
    set late_delays [tune_strip_leaves]
  }
}

# strip buffer drive
# The strip's buffers are kept from repair, and one leaf's routed net reached 8 registers with a
# 93.6 ps slew at TT, against sign-off's 60 ps (release run of commit 545972c). A strip buffer whose
# registers see more than strip_slew_limit at the slow corner takes strip_strong_buffer, and its
# nets are routed again; the other cells stay where they are. Only the buffers that drive registers
# are sized: a gate copy's buffer as a BUFx16f put its registers 80 ps late.
if {$strip_clock_branch} {
  set weak {}
  foreach inst [$block getInsts] {
    if {![regexp {^strip_(leaf|gate_leaf)_buffer\d+$} [$inst getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slew_max_rise])}]
      }
    }
    if {$worst > $strip_slew_limit} {
      lappend weak [list $inst $worst]
    }
  }
  if {[llength $weak]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    global_route -start_incremental
    foreach entry $weak {
      lassign $entry inst worst
      unset_dont_touch [get_cells [$inst getName]]
      $inst swapMaster [[ord::get_db] findMaster $strip_strong_buffer]
      $inst setPlacementStatus PLACED
      foreach pin {A Y} {
        set wire [[[$inst findITerm $pin] getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      set_dont_touch [get_cells [$inst getName]]
      puts [format "clock: %s with a %.1f ps slew at its loads takes %s" [$inst getName] $worst $strip_strong_buffer]
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -verbose 1
    extraction_despite_faults
  }
}

# last repair
# The clock steps above moved the SRAM and strip clocks by up to 40 ps after the first repair:
# with none after them (run b4) the top kept +0.9 ps of setup into the link registers and missed
# hold by 3 ps at a host input at sign-off. A full repair after them (run b6) moved the
# registers' clocks and left the SRAM lead at 54.8 to 81.6 ps, so this one takes a single round.
routed_timing_repair $eco_setup_margin $hold_margin 1

# last hold misses
# The last repair can leave an endpoint short of the hold margin (RSZ-0064, crowded wires), and our
# extraction reads more wire capacitance than OpenROAD's, which sign-off runs. In the first run of
# release 3.1 a strip scan input kept +1.3 ps here and missed by 0.1 ps at sign-off, and in its
# first release run (commit 6711723) u_regs.win_seed[30] -> u_regs.win_seed[62]/SI kept +5.2 ps
# here and missed by 0.3 ps. So the early side is timed on OpenROAD's extraction of the written
# DEF, as in the partition's ECO. Each endpoint under hold_miss_margin in any scene gets a BUFx2
# at its data pin, in the fastest flavor that brings it there, kept only where setup keeps 5 ps in
# every scene, and the nets it touches are routed again.
timing_extraction
write_def $block_dir/eco_repaired.def
exec env EXTRACT_DEF=$block_dir/eco_repaired.def EXTRACT_SPEF=$block_dir/eco_repaired_early.spef \
  openroad -exit -no_splash -no_init -threads $::env(FLOW_THREADS) flow/fmw_top/extract_def.tcl \
  > $block_dir/eco_repaired_early.log 2>@1
read_spef -min $block_dir/eco_repaired_early.spef
read_top_modes
set_propagated_clock [all_clocks]
set hold_miss_margin 2.0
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
  foreach path [find_timing_paths -scenes [$scene name] -path_delay min -slack_max $hold_miss_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $short_pins} {
      lappend short_pins $pin
    }
  }
}
puts "eco: [llength $short_pins] endpoints under $hold_miss_margin ps of hold on OpenROAD's extraction after the last repair"

set touched {}
foreach pin $short_pins {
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
    if {[worst_slack $pin min] >= $hold_miss_margin} {
      set kept 1
      break
    }
  }
  if {$kept} {
    lappend touched [[[$buffer findITerm A] getNet] getName] [$net getName]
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
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_end* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -verbose 1
}

# leftover markers
# The router can leave a few spacing markers and shorts where a wire meets an SRAM's M4 pin
# beside the macro's supply pin, since it does not move what is fixed there. The wires of every
# signal net in a marker are removed and routed again, which cleared them in one round.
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

set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  router_check $block_dir/eco_drc.rpt
  set names [marker_nets $block_dir/eco_drc.rpt]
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
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
router_check $block_dir/final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# Any marker left after the rounds above fails the stage once the database is written.
extraction_despite_faults
write_spef $block_dir/final.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_hold.rpt
write_clock_summary $block_dir/final_clocks.txt
write_slack_summary $block_dir/final_summary.txt
write_scene_summary $block_dir/final_scenes.txt
