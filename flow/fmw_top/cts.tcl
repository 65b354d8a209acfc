# fmw_top clock trees, the SRAMs' early clock, then setup and hold repair in both modes at both corners
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/placed.odb
read_top_modes
set_asap7_rc
# The repair's cures against crosstalk over the partitions buffer tens of thousands of nets that
# no limit asks for, and crowd the rows past what can be legalized.
set_signoff_parts -noise_cures 0
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the partitions' early branch, so their clock pins
# stay open until the register tree exists.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# clock trees
# The partitions' core_clk pins are balanced by the insertion delay in their timing views.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree balance for shift
# The shift mode's one test clock reaches every tree, and its port budgets count from their
# common mean, which the core_clk registers set. We delay the far shorter pclk tree at its root
# to the core_clk tree's latency, as the partition does with port_clk, which spares hold cells
# from pclk into core_clk and on the APB outputs in that mode. Functional budgets count from
# each clock's own mean, and pclk meets core_clk only through synchronizers there.
set pclk_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival pclk slow]}]
set pclk_delays 0
set pclk_step 0.0
while {$pclk_gap > $max_skew / 2 && $pclk_delays < 40} {
  set count [expr {$pclk_step > 0 ? max(1, int(($pclk_gap - $max_skew / 4) / $pclk_step)) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [get_nets pclk] -buffer_cell $pclk_delay_buffer \
      -buffer_name pclk_delay$pclk_delays -net_name pclk_delay$pclk_delays
    incr pclk_delays
  }
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival pclk slow]}]
  set pclk_step [expr {($pclk_gap - $gap) / $count}]
  set pclk_gap $gap
}
puts [format "tree latency at slow: core_clk %.1f ps, pclk %.1f ps after %d buffers" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival pclk slow] $pclk_delays]
read_top_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair
# Its last steps may move register clocks within the skew bound, so the SRAM taps come after it.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each mirrored pair gets a buffer at its shared channel, hung on the tree net whose arrival
# puts the macros' clock pins the planned time ahead of the top's registers.
set register_mean [lindex [register_arrivals core_clk] 2]
set sram_target [expr {$register_mean - $sram_clock_lead}]
# The port's own net is no tap, since a wire to an SRAM there would slow the whole tree.
set tap_nets [lrange [clock_tree_nets core_clk] 1 end]
puts [format "clock: core_clk registers at %.1f ps, SRAM clock pins aimed at %.1f ps" $register_mean $sram_target]

# Pins closer than a channel apart belong to one mirrored pair.
set pairs {}
set group {}
set last_x ""
foreach entry [lsort -integer -index 1 [lmap iterm $sram_clock_pins {list $iterm [lindex [$iterm getAvgXY] 1]}]] {
  lassign $entry iterm x
  if {$last_x ne "" && $x - $last_x > [ord::microns_to_dbu [expr {1.5 * $macro_channel}]]} {
    lappend pairs $group
    set group {}
  }
  lappend group $iterm
  set last_x $x
}
lappend pairs $group
# The tree nets nearest a tap buffer are timed in place, since the wire to them counts too,
# and the one that lands the SRAM pins closest to the aim is kept.
proc choose_sram_tap {buffer pins} {
  global tap_nets sram_target sram_tap_reach sram_tap_trials
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$buffer getLocation] x y
  set nearby [lsort -integer -index 1 [lmap tap $tap_nets {list $tap [net_distance $tap $x $y]}]]
  $input connect [lindex $nearby 0 0]
  estimate_parasitics -placement
  set buffer_delay [expr {[pin_arrival [lindex $pins 0]] - [pin_arrival $input]}]
  $input disconnect
  set ranked {}
  foreach entry $nearby {
    lassign $entry tap distance
    if {$distance > [ord::microns_to_dbu $sram_tap_reach]} {
      break
    }
    lappend ranked [list $tap [expr {abs([net_arrival $tap] + $buffer_delay - $sram_target)}]]
  }
  set best [lindex $nearby 0 0]
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$sram_tap_trials - 1}]] {
    set tap [lindex $entry 0]
    $input connect $tap
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [lindex $pins 0]] - $sram_target)}]
    $input disconnect
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  $input connect $best
  estimate_parasitics -placement
  return $best
}

set tap_index 0
set taps {}
foreach pins $pairs {
  set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
  set net [odb::dbNet_create $block sram_clock_tap$tap_index]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] sram_clock_buffer$tap_index]
  $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  choose_sram_tap $buffer $pins
  lappend taps [list $buffer $pins]
  incr tap_index
}
detailed_placement

# Later taps load the tree nets of earlier ones, so each is chosen again once all are placed.
# One that is still early gets a second buffer in series where that brings it closer.
foreach tap $taps {
  lassign $tap buffer pins
  set chosen [choose_sram_tap $buffer $pins]
  set error [expr {abs([pin_arrival [lindex $pins 0]] - $sram_target)}]
  if {$register_mean - [pin_arrival [lindex $pins 0]] > $sram_clock_lead + $sram_tap_tolerance} {
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins [$buffer getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [string map {buffer delay} [$buffer getName]] -net_name [string map {buffer delay} [$buffer getName]]
    estimate_parasitics -placement
    if {abs([pin_arrival [lindex $pins 0]] - $sram_target) > $error} {
      set input [$buffer findITerm A]
      set delay [[[$input getNet] getFirstOutput] getInst]
      set delay_net [$input getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $input connect $chosen
      estimate_parasitics -placement
    }
  }
  puts [format "clock: SRAM tap %s on %s, %d pins at %.1f ps" [$buffer getName] [$chosen getName] [llength $pins] [pin_arrival [lindex $pins 0]]]
}
detailed_placement
estimate_parasitics -placement

# The taps are final: repair must neither size nor buffer them.
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
set leads [lmap iterm $sram_clock_pins {expr {$register_mean - [pin_arrival $iterm]}}]
puts [format "clock: SRAM clock pins %.1f to %.1f ps ahead of the registers" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# The SRAM paths are timed from here on, and the tree and the registers stay where they are.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves

# hold repair
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $block_dir/cts.odb
write_def $block_dir/cts.def

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/cts_hold.rpt
write_clock_summary $block_dir/cts_clocks.txt
write_slack_summary $block_dir/cts_summary.txt
write_scene_summary $block_dir/cts_scenes.txt
