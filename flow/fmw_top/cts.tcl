# fmw_top clock trees, the SRAMs' early clock, then setup and hold repair in both modes at both corners
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/placed.odb
read_top_modes
set_asap7_rc
# The repair's cures against crosstalk over the partitions buffer tens of thousands of nets that
# no limit asks for, and crowd the rows past what can be legalized.
source $::env(LAYOUT_STEPS)
crosstalk_cures_off
set block [ord::get_db_block]

# SRAM and partition clock pins off the tree
# The tree builder would put the SRAMs on the partitions' early branch, so their clock pins
# stay open until the register tree exists. The partitions' core_clk pins come off too. Balanced
# through the insertion delay of their views, they held the top's registers at about 400 ps,
# where the top's own tree takes about 260.
# Each SRAM clock pin has a clock gate of its own, which stands in for the pin on the branch.
# The gate goes beside its pin, so that the pin's clock is the gate's plus one short net.
set sram_clock_pins {}
set sram_gated_pins {}
set sram_gates {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    foreach pin {rclk wclk} {
      set macro_pin [$inst findITerm $pin]
      set gate [[[$macro_pin getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName]/$pin has no clock gate of its own"
      }
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
      lassign [$macro_pin getAvgXY] found x y
      $gate setLocation $x $y
      lappend sram_gates $gate
      set iterm [$gate findITerm CLK]
      lappend sram_clock_pins $iterm
      dict set sram_gated_pins $iterm $macro_pin
      $iterm disconnect
    }
  } elseif {$master in $partition_masters} {
    set iterm [$inst findITerm core_clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}

# While its clock input is open, repair would take a gate's output for a data net and buffer it.
foreach gate $sram_gates {
  set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}
detailed_placement

# wide clock gates
# With the word-pair SRAM row the registers behind one gate (a pool entry, the victim capture)
# spread along the whole row, and their gated trees came out up to 100 ps late at global route.
# Each such gate gets a copy for every quarter of the die that holds its registers. The
# registers in the strip under the partitions count apart, by eighths of the die: a gated tree
# that reached them from above ran 70 um over a partition on M7 alone, and one that ran 100 um
# along the strip, which the port buffers crowd, came out 35 ps later than the rest of the top.
if {$clock_gate_quarters} {
  set gate_span [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 4}]
  set die_left [[$block getDieArea] xMin]
  set strip_top [tcl::mathfunc::min {*}[lmap iterm $partition_clock_pins {[[$iterm getInst] getBBox] yMin}]]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $sram_gates} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set bins {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set quarter [expr {int([ord::dbu_to_microns [expr {$x - $die_left}]] / $gate_span)}]
      if {$y < $strip_top} {
        set eighth [expr {int(2 * [ord::dbu_to_microns [expr {$x - $die_left}]] / $gate_span)}]
        dict lappend bins [expr {8 + $eighth}] $iterm
      } else {
        dict lappend bins $quarter $iterm
      }
    }
    if {[dict size $bins] < 2} {
      continue
    }
    set index 0
    foreach bin [lsort -integer [dict keys $bins]] {
      set sinks [dict get $bins $bin]
      set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {$index == 0} {
        $gate setLocation $x $y
        incr index
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_q$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_q$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "clock gates: [$gate getName] split into $index"
  }
  detailed_placement
}

# register clock gates in SLVT
# A gated branch carries one cell more than the others, and the latest registers of the first
# layout at 842.1 ps (run b1, 353.7 ps) were gated victim pool entries in the strip's far eighths,
# so the registers' gates and their copies take the fastest flavor, as the tree's buffers do.
foreach gate [$block getInsts] {
  if {$gate ni $sram_gates && [regexp {^(ICGx\d+)_ASAP7_75t_R$} [[$gate getMaster] getName] -> size]} {
    $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}

# strip clock pins off the tree
# The tree builder took the top's registers in the strip under the partitions into the same
# clusters as those in the band above them, and its branches ran down over a partition and up
# again: with a clock buffer for each eighth of the strip, the band's last registers came at
# 379 ps, against 322 ps on estimated wires (run record "Top level: fourth attempt at 56%
# utilization"). The clock pins in the strip, gate copies' included, stay open until the tree
# exists, and then hang on a branch of their own (below).
set strip_sinks {}
if {$strip_clock_branch} {
  set clock_net [[$block findBTerm core_clk] getNet]
  set strip_top [tcl::mathfunc::min {*}[lmap iterm $partition_clock_pins {[[$iterm getInst] getBBox] yMin}]]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < $strip_top} {
      lappend strip_sinks $iterm
      $iterm disconnect
    }
  }
  puts "strip clock: [llength $strip_sinks] clock pins in the strip come off the tree"
}

# clock trees
clock_tree_with_skew_bound $max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock branch
# The partitions' core_clk pins hang on a branch of their own from the port: a buffer beside the
# tree's root, then a chain to each partition, one buffer for about every 110 um of way. The
# partitions add some 240 ps of their own, so the branch must be as short as the floorplan
# allows. The top's tree is then delayed ahead of its root, so that the top's registers sit in
# the middle of what the 350 ps insertion budget and the 100 ps skew to the partitions' registers
# leave them.
set port_net [[$block findBTerm core_clk] getNet]
set top_root [[lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] partition_clock_root]
$partition_root setLocation {*}[$top_root getLocation]
$partition_root setPlacementStatus PLACED
[$partition_root findITerm A] connect $port_net
set partition_trunk [odb::dbNet_create $block partition_clock_trunk]
$partition_trunk setSigType CLOCK
[$partition_root findITerm Y] connect $partition_trunk
lassign [$top_root getLocation] root_x root_y
foreach iterm $partition_clock_pins index [lsearch -all $partition_clock_pins *] {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set way [ord::dbu_to_microns [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]]
  set stages [expr {max(1, round($way / $partition_chain_step))}]
  build_clock_chain $partition_trunk $iterm $stages $clock_root_buffer partition_clock$index $pin_y
}
detailed_placement
estimate_parasitics -placement

# The top's registers are aimed at the middle of their window, allowing them the whole skew
# bound, since repair widens the tree's spread, and a reserve for what repair and routing add to
# the tree's latency (6 to 12 ps in the runs so far) and for margin at sign-off. The partitions'
# branch is estimated up to 16 ps late at this stage, which raises the aim too. The SRAM branch,
# built later, can only delay its taps, so the aim is at least register_floor: the farthest tap
# reaches its macros' pins no sooner than about 247 ps here, and its lead grew by 9 ps once
# routed (run b8), so that registers aimed at 270 ps left it 35 ps ahead, not 45.
proc register_window {} {
  global partition_clock_pins insertion_budget cross_level_skew max_skew insertion_reserve register_floor
  set mean [lindex [register_arrivals core_clk] 2]
  set partitions [lmap iterm $partition_clock_pins {lindex [partition_register_arrival $iterm] 1}]
  set earliest [expr {[tcl::mathfunc::max {*}$partitions] - $cross_level_skew + $max_skew / 2}]
  set latest [expr {$insertion_budget - $max_skew / 2 - $insertion_reserve}]
  return [list $mean [expr {max(($earliest + $latest) / 2.0, $register_floor)}]]
}

set root_delays 0
set root_delay_step 0.0
lassign [register_window] register_mean register_aim
# A delay goes in once the registers are a quarter of a step early, since its size and flavor are
# then chosen to land them at the aim (a floorplan left them 9.4 ps early with none).
while {$register_aim - $register_mean > max($root_delay_step, $min_root_delay_step) / 4 && $root_delays < 12} {
  insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins [$top_root getName]/A] \
    -buffer_name core_clk_delay$root_delays -net_name core_clk_delay$root_delays
  incr root_delays
  estimate_parasitics -placement
  set last_mean $register_mean
  lassign [register_window] register_mean register_aim
  set root_delay_step [expr {$register_mean - $last_mean}]
}

# The delay next to the root takes the size and flavor that land the registers closest to the aim.
# With no delay inserted, the root hangs on the port, whose net has no driving instance.
set root_driver [[[$top_root findITerm A] getNet] getFirstOutput]
set last_delay [expr {$root_driver eq "NULL" ? "NULL" : [$root_driver getInst]}]
if {$last_delay ne "NULL" && [string match core_clk_delay* [$last_delay getName]]} {
  set best [$last_delay getMaster]
  set best_error [expr {abs($register_aim - $register_mean)}]
  foreach size $root_delay_sizes {
    foreach flavor {SL L R} {
      $last_delay swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
      estimate_parasitics -placement
      lassign [register_window] register_mean register_aim
      if {abs($register_aim - $register_mean) < $best_error} {
        set best [$last_delay getMaster]
        set best_error [expr {abs($register_aim - $register_mean)}]
      }
    }
  }
  $last_delay swapMaster $best
  estimate_parasitics -placement
  lassign [register_window] register_mean register_aim
}
foreach inst [$block getInsts] {
  if {[string match partition_clock* [$inst getName]] || [string match core_clk_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: top registers at %.1f ps against an aim of %.1f ps, %d delay buffers ahead of the root" \
  $register_mean $register_aim $root_delays]
foreach iterm $partition_clock_pins {
  puts [format "clock: %s pin at %.1f ps, registers at %.1f to %.1f ps" [[$iterm getInst] getName] \
    [pin_arrival $iterm] {*}[partition_register_arrival $iterm]]
}

# strip clock branch
# The strip's register clock pins hang on leaf buffers of at most strip_leaf_sinks pins. Each gate
# copy is a leaf of its own, and drives a buffer beside it, which drives one for every
# strip_gate_sinks of its registers: an ICGx1 that drove those itself over the eighth's width left
# its registers up to 65 ps apart. The leaves of each eighth of the die hang on a buffer there, and
# each of those on a chain from a buffer at the top of the partition gap nearest the tree's root,
# fed by a root beside the tree's: down the gap, then along the strip, one buffer for about every
# strip_chain_step of way. Delays that every leaf needs sit once ahead of the branch's root, and each leaf
# takes delays of its own until its registers are at the top's register mean, less what the
# strip's long wires add once routed.
if {[llength $strip_sinks]} {
  set strip_aim [expr {[lindex [register_arrivals core_clk] 2] - $strip_route_allowance}]
  set die_left [[$block getDieArea] xMin]
  set eighth_span [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 8}]
  set db [ord::get_db]
  proc centroid {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  }
  # register clock pins under each strip pin
  set register_pins {}
  set register_sinks {}
  set gate_sinks {}
  set gate_index 0
  set gate_leaf_index 0
  foreach iterm $strip_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set loads [lmap load [$gated getITerms] {expr {[$load getInst] eq $inst ? [continue] : $load}}]
      set loads [lmap entry [lsort -integer -index 1 [lmap load $loads {list $load [lindex [$load getAvgXY] 1]}]] {lindex $entry 0}]
      set buffer [odb::dbInst_create $block [$db findMaster $strip_gate_buffer] strip_gate_buffer$gate_index]
      set gate_net [odb::dbNet_create $block strip_gate_net$gate_index]
      $gate_net setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $gate_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set count [expr {int(ceil([llength $loads] / double($strip_gate_sinks)))}]
      set size [expr {int(ceil([llength $loads] / double($count)))}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set leaf [odb::dbInst_create $block [$db findMaster $strip_gate_leaf_buffer] strip_gate_leaf_buffer$gate_leaf_index]
        set net [odb::dbNet_create $block strip_gate_leaf_net$gate_leaf_index]
        $net setSigType CLOCK
        foreach load $group {
          $load disconnect
          $load connect $net
        }
        [$leaf findITerm A] connect $gate_net
        [$leaf findITerm Y] connect $net
        $leaf setLocation {*}[centroid $group]
        $leaf setPlacementStatus PLACED
        incr gate_leaf_index
      }
      incr gate_index
      dict set register_pins $iterm $loads
      lappend gate_sinks $iterm
    } else {
      dict set register_pins $iterm [list $iterm]
      lappend register_sinks $iterm
    }
  }
  # leaves of neighbouring register pins by eighths of the die; each gate copy is a leaf of its own
  set leaves {}
  set bins {}
  foreach iterm $register_sinks {
    set x [lindex [$iterm getAvgXY] 1]
    dict lappend bins [expr {int([ord::dbu_to_microns [expr {$x - $die_left}]] / $eighth_span)}] [list $iterm $x]
  }
  dict for {bin entries} $bins {
    set entries [lsort -integer -index 1 $entries]
    set count [expr {int(ceil([llength $entries] / double($strip_leaf_sinks)))}]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
      lappend leaves [list $bin [lmap entry [lrange $entries $first [expr {$first + $size - 1}]] {lindex $entry 0}]]
    }
  }
  set eighths {}
  set strip_leaves {}
  foreach leaf $leaves index [lsearch -all $leaves *] {
    lassign $leaf bin pins
    set buffer [odb::dbInst_create $block [$db findMaster $strip_leaf_buffer] strip_leaf_buffer$index]
    set net [odb::dbNet_create $block strip_leaf_net$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation {*}[centroid $pins]
    $buffer setPlacementStatus PLACED
    dict lappend eighths $bin [$buffer findITerm A]
    lappend strip_leaves [list [$buffer findITerm A] strip_leaf_buffer$index [concat {*}[lmap iterm $pins {dict get $register_pins $iterm}]]]
  }
  # The gate copies hang ahead of their eighth's buffer: behind it, and with a leaf buffer ahead
  # of them, their registers came 20 to 50 ps after the strip's others.
  set eighth_gates {}
  foreach iterm $gate_sinks index [lsearch -all $gate_sinks *] {
    set x [lindex [$iterm getAvgXY] 1]
    set bin [expr {int([ord::dbu_to_microns [expr {$x - $die_left}]] / $eighth_span)}]
    if {![dict exists $eighths $bin]} {
      dict lappend eighths $bin $iterm
    } else {
      dict lappend eighth_gates $bin $iterm
    }
    lappend strip_leaves [list $iterm strip_gate$index [dict get $register_pins $iterm]]
  }
  # a buffer at the top of the partition gap nearest the tree's root, and a chain to each eighth
  set partitions [lsort -integer -index 0 [lmap iterm $partition_clock_pins {list [[[$iterm getInst] getBBox] xMin] [[$iterm getInst] getBBox]}]]
  set gap_x ""
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set x [expr {([[lindex $partitions [expr {$index - 1}] 1] xMax] + [[lindex $partitions $index 1] xMin]) / 2}]
    if {$gap_x eq "" || abs($x - $root_x) < abs($gap_x - $root_x)} {
      set gap_x $x
    }
  }
  set gap_top [expr {[[lindex $partitions 0 1] yMax] + [ord::microns_to_dbu 1.0]}]
  set strip_y [lindex [centroid $strip_sinks] 1]
  # The root stands beside the tree's root with a small input: at the gap, as a large buffer, it
  # made the port's net 19 um longer and every tree 29 ps later.
  set strip_root [odb::dbInst_create $block [$db findMaster $strip_root_buffer] strip_clock_root]
  $strip_root setLocation $root_x $root_y
  $strip_root setPlacementStatus PLACED
  [$strip_root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block strip_clock_root_net]
  $root_net setSigType CLOCK
  [$strip_root findITerm Y] connect $root_net
  set gap_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] strip_clock_gap_buffer]
  $gap_buffer setLocation $gap_x $gap_top
  $gap_buffer setPlacementStatus PLACED
  [$gap_buffer findITerm A] connect $root_net
  set strip_trunk [odb::dbNet_create $block strip_clock_trunk]
  $strip_trunk setSigType CLOCK
  [$gap_buffer findITerm Y] connect $strip_trunk
  dict for {bin inputs} $eighths {
    set buffer [odb::dbInst_create $block [$db findMaster $strip_eighth_buffer] strip_eighth_buffer$bin]
    set net [odb::dbNet_create $block strip_eighth_net$bin]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach input $inputs {
      $input connect $net
    }
    $buffer setLocation {*}[centroid $inputs]
    $buffer setPlacementStatus PLACED
    lassign [centroid $inputs] x y
    set way [ord::dbu_to_microns [expr {abs($gap_top - $strip_y) + abs($x - $gap_x) + abs($y - $strip_y)}]]
    set stages [expr {max(1, round($way / $strip_chain_step))}]
    build_clock_chain $strip_trunk [$buffer findITerm A] $stages $clock_root_buffer strip_clock_chain$bin $strip_y
    if {[dict exists $eighth_gates $bin]} {
      foreach iterm [dict get $eighth_gates $bin] {
        $iterm connect [[$buffer findITerm A] getNet]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  proc strip_leaf_arrival {leaf} {
    set arrivals [lmap iterm [lindex $leaf 2] {pin_arrival $iterm}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set shared [expr {max(0, int([tcl::mathfunc::min {*}[lmap leaf $strip_leaves {expr {$strip_aim - [strip_leaf_arrival $leaf]}}]] / $sram_delay_step))}]
  for {set index 0} {$index < $shared} {incr index} {
    insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins strip_clock_root/A] \
      -buffer_name strip_clock_delay$index -net_name strip_clock_delay$index
  }
  estimate_parasitics -placement
  # A second pass, since the delays of later leaves unload the nets that earlier ones share.
  set counts {}
  foreach leaf [concat $strip_leaves $strip_leaves] {
    lassign $leaf input name
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    while {$strip_aim - [strip_leaf_arrival $leaf] > $sram_delay_step / 2 && $count < 8} {
      set pin [get_pins [string map {\\ {}} "[[$input getInst] getName]/[[$input getMTerm] getName]"]]
      insert_buffer -buffer_cell $root_delay_buffer -load_pins $pin -buffer_name ${name}_delay$count -net_name ${name}_delay$count
      incr count
      estimate_parasitics -placement
    }
    dict set counts $name $count
  }
  detailed_placement
  estimate_parasitics -placement
  set means [lmap leaf $strip_leaves {strip_leaf_arrival $leaf}]
  puts [format "strip clock: %d leaves, %d gate buffers, %d shared delays, leaf means %.1f to %.1f ps against %.1f ps" \
    [llength $strip_leaves] [expr {$gate_index + $gate_leaf_index}] $shared [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $strip_aim]
  foreach inst [$block getInsts] {
    if {[string match strip_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
}

# port_clk at the partitions
# In the shift mode the test clock reaches each partition's port_clk pin through one buffer and
# its core_clk pin through the branch above, which is far longer, and the partition's own
# crossings between the two then fail hold in flat timing. Each port_clk pin is delayed towards
# its core_clk pin as far as the insertion budget allows the partition's port_clk registers, and
# no further than port_clk_pin_allowance: the partition times its transmit flits from its own
# pin and leaves the top 80 ps for its port_clk tree (run b7: pins at 134 ps, rail outputs +1.5 ps).
foreach iterm $partition_clock_pins {
  set partition [$iterm getInst]
  set port_pin [get_pins [$partition getName]/port_clk]
  set core_arrival [pin_arrival $iterm]
  set count 0
  while {$count < 6} {
    lassign [partition_insertion $partition_dir/fmw_port_ss.lib port_clk [get_property $port_pin slew_max_rise]] inner_low inner_high
    set arrival [get_property $port_pin arrival_max_rise]
    if {$core_arrival - $arrival < $sram_delay_step / 2 || $arrival + $inner_high + $sram_delay_step > $insertion_budget - $max_skew / 4
        || $arrival + $sram_delay_step > $port_clk_pin_allowance} {
      break
    }
    insert_buffer -buffer_cell $root_delay_buffer -load_pins $port_pin \
      -buffer_name [$partition getName]_port_clk_delay$count -net_name [$partition getName]_port_clk_delay$count
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %s port_clk pin at %.1f ps after %d delays, core_clk pin at %.1f ps" [$partition getName] \
    [get_property $port_pin arrival_max_rise] $count $core_arrival]
}
foreach inst [$block getInsts] {
  if {[string match *_port_clk_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# tree balance for shift
# The shift mode's one test clock reaches every tree, and its port budgets count from their
# common mean, which the core_clk registers set. We delay the far shorter pclk tree at its root
# to the core_clk tree's latency, as the partition does with port_clk, which spares hold cells
# from pclk into core_clk and on the APB outputs in that mode. Functional budgets count from
# each clock's own mean, and pclk meets core_clk only through synchronizers there.
set pclk_gap [expr {[lindex [register_arrivals core_clk] 2] - [lindex [register_arrivals pclk] 2]}]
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
  set gap [expr {[lindex [register_arrivals core_clk] 2] - [lindex [register_arrivals pclk] 2]}]
  set pclk_step [expr {($pclk_gap - $gap) / $count}]
  set pclk_gap $gap
}
puts [format "tree latency at slow: core_clk %.1f ps, pclk %.1f ps after %d buffers" \
  [lindex [register_arrivals core_clk] 2] [lindex [register_arrivals pclk] 2] $pclk_delays]
read_top_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair
# Its last steps may move register clocks within the skew bound, so the SRAM taps come after it.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# SRAM clock branch
# The SRAMs hang on a branch of their own from the port as well: a buffer beside the root, a
# chain to a tap buffer at each mirrored pair's shared channel, one buffer for about every
# 110 um of way, and delays that bring each pair's clock pins the planned time ahead of the top's
# registers. Delays that every pair needs sit once ahead of the branch's root. The tap buffers are of
# the middle threshold flavor, so that the ECO can move them either way on extracted wires.
set register_mean [lindex [register_arrivals core_clk] 2]
set sram_target [expr {$register_mean - $sram_clock_lead - $sram_route_allowance}]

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

# The chains run across under the SRAM row and then up into the channels.
set sram_row_bottom [tcl::mathfunc::min {*}[lmap iterm $sram_clock_pins {[[$iterm getInst] getBBox] yMin}]]
set chain_y [expr {$sram_row_bottom - [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]}]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $port_net
set sram_trunk [odb::dbNet_create $block sram_clock_trunk]
$sram_trunk setSigType CLOCK
[$sram_root findITerm Y] connect $sram_trunk
set taps {}
foreach pins $pairs index [lsearch -all $pairs *] {
  set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [odb::dbNet_create $block sram_clock_tap$index]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] sram_clock_buffer$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set way [ord::dbu_to_microns [expr {abs($root_y - $chain_y) + abs($x - $root_x) + abs($y - $chain_y)}]]
  set stages [expr {max(1, round($way / $partition_chain_step))}]
  build_clock_chain $sram_trunk [$buffer findITerm A] $stages $clock_root_buffer sram_clock_chain$index $chain_y
  lappend taps [list $buffer $pins]
}
detailed_placement
estimate_parasitics -placement

set shared [expr {int(([tcl::mathfunc::min {*}[lmap tap $taps {expr {$sram_target - [pin_arrival [dict get $sram_gated_pins [lindex $tap 1 0]]]}}]]) / $sram_delay_step)}]
for {set index 0} {$index < $shared} {incr index} {
  insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins sram_clock_root/A] \
    -buffer_name sram_clock_delay$index -net_name sram_clock_delay$index
}
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap buffer pins
  set count 0
  while {$sram_target - [pin_arrival [dict get $sram_gated_pins [lindex $pins 0]]] > $sram_delay_step / 2 && $count < 6} {
    insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name [$buffer getName]_delay$count -net_name [$buffer getName]_delay$count
    incr count
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap buffer pins
  puts [format "clock: SRAM tap %s, %d pins at %.1f ps" [$buffer getName] [llength $pins] \
    [pin_arrival [dict get $sram_gated_pins [lindex $pins 0]]]]
}

# The branch is final: repair must neither size nor buffer it.
foreach inst [$block getInsts] {
  if {[string match sram_clock* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
foreach gate $sram_gates {
  set_dont_touch [get_cells [$gate getName]]
}
set leads [lmap iterm $sram_clock_pins {expr {$register_mean - [pin_arrival [dict get $sram_gated_pins $iterm]]}}]
puts [format "clock: SRAM clock pins %.1f to %.1f ps ahead of the registers" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# The SRAM paths are timed from here on, and the tree and the registers stay where they are.
timing_repair_in_place -setup -setup_margin $setup_margin -skip_last_gasp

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
