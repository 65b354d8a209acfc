# Spare groups on release 1.3's routed top: placed in free sites beside the logic that changes most
# often, inputs tied low, outputs open, every start cell locked
source flow/fmw_top/setup.tcl
source flow/fmw_top_spares/setup.tcl
source $::env(LAYOUT_STEPS)

read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $spares_dir

# start
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# regions by query
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set partition_bottom 1e9
set partition_top 0
set sram_bottom 1e9
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
  lappend keep_outs [list $x0 $y0 $x1 $y1]
  if {[$master getName] in $partition_masters} {
    set partition_bottom [expr {min($partition_bottom, $y0)}]
    set partition_top [expr {max($partition_top, $y1)}]
  } else {
    set sram_bottom [expr {min($sram_bottom, $y0)}]
  }
}
puts [format "spares: band %.1f to %.1f um, strip %.1f to %.1f um" $partition_top $sram_bottom $core_bottom $partition_bottom]

proc inside_keep_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# dense anchors
# A region's registers are clustered by k-means, started from equal runs in order of x, and each
# cluster's mean anchors one group. An anchor that falls in a keep-out takes its nearest register.
set anchors {}
foreach region $spare_dense_regions {
  lassign $region label pattern groups
  set places {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend places [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set places [lsort -real -index 0 $places]
  set count [llength $places]
  if {$count < $groups} {
    error "spares: region $label has $count registers for $groups groups"
  }
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $places [expr {(2 * $group + 1) * $count / (2 * $groups)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $groups {0.0 0.0 0}]
    foreach place $places {
      lassign $place x y
      set nearest 0
      set best 1e9
      for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $group
        }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set group 0} {$group < $groups} {incr group} {
      lassign [lindex $sums $group] sx sy n
      if {$n > 0} {
        lset centres $group [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  foreach centre $centres {
    lassign $centre x y
    if {[inside_keep_out $x $y]} {
      set best 1e9
      foreach place $places {
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $place
        }
      }
      lassign $nearest x y
    }
    lappend anchors [list $label $x $y]
  }
}
set dense_anchors $anchors

# sparse anchors
proc near_dense {x y} {
  foreach anchor $::dense_anchors {
    if {hypot($x - [lindex $anchor 1], $y - [lindex $anchor 2]) < $::spare_min_distance} {
      return 1
    }
  }
  return 0
}
set band_y [expr {($partition_top + $sram_bottom) / 2}]
for {set x [expr {$core_left + $spare_band_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_band_pitch}]} {
  if {![near_dense $x $band_y] && ![inside_keep_out $x $band_y]} {
    lappend anchors [list band $x $band_y]
  }
}
# Port buffers crowd the strip near each partition's pins, so a strip group takes the window with
# the most free sites in its part of the strip.
remove_fillers
set strip_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box yMax] <= $partition_bottom * $dbu} {
    lappend strip_cells [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
  }
}
set strip_height [expr {$partition_bottom - $core_bottom}]
set part [expr {($core_right - $core_left) / $spare_strip_groups}]
for {set index 0} {$index < $spare_strip_groups} {incr index} {
  set best_x {}
  set best_free -1
  for {set x [expr {$core_left + $index * $part}]} {$x + $spare_strip_window <= $core_left + ($index + 1) * $part} {set x [expr {$x + 1.0}]} {
    set used 0.0
    foreach cell $strip_cells {
      lassign $cell x0 x1 height
      set overlap [expr {min($x1, $x + $spare_strip_window) - max($x0, $x)}]
      if {$overlap > 0} {
        set used [expr {$used + $overlap * $height}]
      }
    }
    set free [expr {$spare_strip_window * $strip_height - $used}]
    if {$free > $best_free} {
      set best_free $free
      set best_x [expr {$x + $spare_strip_window / 2}]
    }
  }
  set free_share [expr {$best_free / ($spare_strip_window * $strip_height)}]
  puts [format "spares: strip window at x %.1f um, %.0f%% free" $best_x [expr {100.0 * $free_share}]]
  if {$free_share >= $spare_strip_min_free} {
    lappend anchors [list strip $best_x [expr {$core_bottom + $row_height}]]
  }
}

# clock wires
# The clock nets' wires on the lowest layers keep spares off for the while, since the tie nets must
# not move a clock wire and could not reach a spare's pin beneath one.
set clock_rects {}
set margin [expr {round($spare_clock_clearance * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 5 && [[lindex $shape 0] getName] in {M1 M2}} {
      lassign $shape layer x0 y0 x1 y1
    } elseif {[llength $shape] == 3 && [regexp {^VIA(12|23)} [[lindex $shape 0] getName]]} {
      lassign $shape via x y
      lassign [list $x $y $x $y] x0 y0 x1 y1
    } else {
      continue
    }
    lappend clock_rects [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}

# free room
# The core is cut into bins of one um by four rows, each with the area of its cells. A dense or band
# anchor then moves to the nearest window of spare_window bins in a row whose free share is at
# least spare_min_free, so that a group lands in one piece where its region has room.
set bin_width 1.0
set bin_height [expr {4 * $row_height}]
set bin_area [expr {$bin_width * $bin_height}]
set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {$x0 - $macro_halo}]
    set y0 [expr {$y0 - $macro_halo}]
    set x1 [expr {$x1 + $macro_halo}]
    set y1 [expr {$y1 + $macro_halo}]
  }
  for {set column [expr {int(floor($x0 / $bin_width))}]} {$column * $bin_width < $x1} {incr column} {
    for {set row [expr {int(floor($y0 / $bin_height))}]} {$row * $bin_height < $y1} {incr row} {
      set overlap [expr {(min($x1, ($column + 1) * $bin_width) - max($x0, $column * $bin_width)) * \
        (min($y1, ($row + 1) * $bin_height) - max($y0, $row * $bin_height))}]
      set key "$column,$row"
      dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + $overlap}]
    }
  }
}

foreach rect $clock_rects {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {$x0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set row [expr {int(floor($y / $bin_height))}]
  for {set column [expr {int(floor($x0 / $bin_width))}]} {$column * $bin_width < $x1} {incr column} {
    set key "$column,$row"
    set overlap [expr {(min($x1, ($column + 1) * $bin_width) - max($x0, $column * $bin_width)) * $row_height}]
    dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + $overlap}]
  }
}

# A bin outside the core's rows counts as taken.
set core_top [expr {[$core yMax] / double($dbu)}]
proc free_share {column row} {
  set free 0.0
  for {set step 0} {$step < $::spare_window} {incr step} {
    set key "[expr {$column + $step}],$row"
    set taken [expr {[dict exists $::used $key] ? [dict get $::used $key] : 0.0}]
    if {($column + $step) * $::bin_width < $::core_left || ($column + $step + 1) * $::bin_width > $::core_right
        || $row * $::bin_height < $::core_bottom || ($row + 1) * $::bin_height > $::core_top} {
      set taken $::bin_area
    }
    set free [expr {$free + max(0.0, $::bin_area - $taken)}]
  }
  return [expr {$free / ($::spare_window * $::bin_area)}]
}

proc room_near {x y reach rows} {
  set home_column [expr {int(floor($x / $::bin_width)) - $::spare_window / 2}]
  set home_row [expr {int(floor($y / $::bin_height))}]
  set best {}
  set best_distance 1e9
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$rows} {$dy <= $rows} {incr dy} {
      set column [expr {$home_column + $dx}]
      set row [expr {$home_row + $dy}]
      set cx [expr {($column + $::spare_window / 2.0) * $::bin_width}]
      set cy [expr {($row + 0.5) * $::bin_height}]
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance && [free_share $column $row] >= $::spare_min_free} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

# An anchor with no room near it looks twice as far along the row and eight times as far across,
# and takes no group where there is none. A group's area counts as taken once it is given a place.
set group_area 0.0
foreach master_name [concat $spare_group_masters [lrepeat $spare_ties_per_group $spare_tie_master]] {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set moved_anchors {}
foreach anchor $anchors {
  lassign $anchor label x y
  if {$label eq "strip"} {
    lappend moved_anchors $anchor
    continue
  }
  set best [room_near $x $y $spare_search $spare_search_rows]
  if {$best eq ""} {
    set best [room_near $x $y [expr {2 * $spare_search}] [expr {8 * $spare_search_rows}]]
  }
  if {$best eq ""} {
    puts [format "spares: no room near the %s anchor at %.1f, %.1f um, so it takes no group" $label $x $y]
    continue
  }
  lappend moved_anchors [list $label {*}$best]
  lassign $best cx cy
  set column [expr {int(round($cx / $bin_width - $spare_window / 2.0))}]
  set row [expr {int(floor($cy / $bin_height))}]
  for {set step 0} {$step < $spare_window} {incr step} {
    set key "[expr {$column + $step}],$row"
    dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + $group_area / $spare_window}]
  }
}
set anchors $moved_anchors

# groups
set spare_insts {}
set tie_nets {}
set group 0
foreach anchor $anchors {
  lassign $anchor label anchor_x anchor_y
  set members {}
  set index 0
  set ties 0
  foreach master_name [concat $spare_group_masters [lrepeat $spare_ties_per_group $spare_tie_master]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    # names by kind, so that a configuration can name the flops and ties of every group
    if {$master_name eq $spare_tie_master} {
      set name [format "spare_g%02d_tie%d" $group $ties]
      incr ties
    } elseif {[$master isSequential]} {
      set name [format "spare_g%02d_flop" $group]
    } else {
      set name [format "spare_g%02d_%02d" $group $index]
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$anchor_x + ($index % $spare_group_columns - $spare_group_columns / 2) * $spare_column_step}]
    set y [expr {$anchor_y + ($index / $spare_group_columns) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend members $inst
    incr index
  }
  dict set group_label $group $label
  dict set group_anchor $group [list $anchor_x $anchor_y]
  dict set group_members $group $members
  lappend spare_insts {*}$members
  incr group
}
set group_count $group
puts "spares: $group_count groups of [llength $spare_group_masters] cells and $spare_ties_per_group ties"

# legalization
# Every start cell is locked, and only the spares move into free sites, off the clock wires.
set clock_blockages {}
foreach rect $clock_rects {
  lappend clock_blockages [odb::dbBlockage_create $block {*}$rect]
}
puts "spares: [llength $clock_blockages] clock wire shapes blocked during legalization"
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# ties
# Each input of a group, clock and scan pins of its flop included, is tied low through the nearer
# of the group's tie cells, which keeps the tie nets short. Outputs stay open.
for {set group 0} {$group < $group_count} {incr group} {
  set members [dict get $group_members $group]
  set ties [lrange $members end-[expr {$spare_ties_per_group - 1}] end]
  set tie_places {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    lappend tie_places [list {*}[$tie getLocation] $net]
    lappend tie_nets [$net getName]
  }
  foreach inst [lrange $members 0 end-$spare_ties_per_group] {
    lassign [$inst getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap place $tie_places {list [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}] [lindex $place 2]}]] 0 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $nearest
      }
    }
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# plan
set plan [open $spares_dir/spare_plan.txt w]
puts $plan "group region anchor_x anchor_y placed_x placed_y spread_um farthest_um"
set farthest_all 0.0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [dict get $group_anchor $group] anchor_x anchor_y
  set xs {}
  set ys {}
  set farthest 0.0
  foreach inst [dict get $group_members $group] {
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, hypot($x - $anchor_x, $y - $anchor_y))}]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set farthest_all [expr {max($farthest_all, $farthest)}]
  puts $plan [format "g%02d %s %.1f %.1f %.1f %.1f %.1f %.1f" $group [dict get $group_label $group] $anchor_x $anchor_y \
    [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}] $spread $farthest]
}
close $plan

set nets_file [open $spares_dir/changed_nets.txt w]
puts $nets_file [join $tie_nets \n]
close $nets_file

set summary [open $spares_dir/spares_summary.txt w]
puts $summary "spare groups: $group_count ([llength [lsearch -all -index 0 $anchors band]] band, [llength [lsearch -all -index 0 $anchors strip]] strip, dense the rest)"
puts $summary "spare cells: [expr {$group_count * [llength $spare_group_masters]}], tie cells: [expr {$group_count * $spare_ties_per_group}]"
puts $summary [format "farthest cell from its group's anchor: %.1f um" $farthest_all]
puts $summary "tie nets to route: [llength $tie_nets]"
close $summary

write_db $spares_dir/patched.odb
write_def $spares_dir/patched.def
