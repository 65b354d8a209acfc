# Spare groups beside the registers of the logic that changes most often
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# keep-outs
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [expr {[info exists macro_halo] ? $macro_halo : 0.0}]
set keep_outs {}
set partition_bottom 1e9
set partition_top 0
set sram_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $halo}]
  lappend keep_outs [list $x0 $y0 $x1 $y1]
  if {[info exists partition_masters] && [$master getName] in $partition_masters} {
    set partition_bottom [expr {min($partition_bottom, $y0)}]
    set partition_top [expr {max($partition_top, $y1)}]
  } else {
    set sram_bottom [expr {min($sram_bottom, $y0)}]
  }
}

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
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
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
    set x [expr {min(max($x, $core_left + $spare_edge_margin), $core_right - $spare_edge_margin)}]
    set y [expr {min(max($y, $core_bottom + $spare_edge_margin), $core_top - $spare_edge_margin)}]
    lappend anchors [list $label $x $y]
  }
}
set dense_anchors $anchors

# band anchors
# A sparse group starts every spare_band_pitch along the middle of the band between the
# partitions and the SRAMs, where no dense group is near.
proc near_dense {x y} {
  foreach anchor $::dense_anchors {
    if {hypot($x - [lindex $anchor 1], $y - [lindex $anchor 2]) < $::spare_min_distance} {
      return 1
    }
  }
  return 0
}
if {$spare_band_pitch > 0} {
  set band_y [expr {($partition_top + $sram_bottom) / 2}]
  puts [format "spares: band %.1f to %.1f um, strip %.1f to %.1f um" $partition_top $sram_bottom $core_bottom $partition_bottom]
  for {set x [expr {$core_left + $spare_band_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_band_pitch}]} {
    if {![near_dense $x $band_y] && ![inside_keep_out $x $band_y]} {
      lappend anchors [list band $x $band_y]
    }
  }
}

# strip anchors
# Port buffers crowd the strip near each partition's pins, so a strip group takes the window with
# the most free sites in its part of the strip, as the first placement fills it.
if {$spare_strip_groups > 0} {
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
}

# groups
# The group's cells start in columns around its anchor, on the row grid. They stay fixed (FIRM) through
# the timing-driven placement, so that the placer keeps their room, and the legalizer then takes
# them with every other cell.
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set spare_insts {}
set spare_nets {}
set spare_plan {}
set group 0
foreach anchor $anchors {
  lassign $anchor label anchor_x anchor_y
  set members {}
  set ties {}
  set index 0
  foreach master_name [concat $spare_group_masters [lrepeat $spare_ties_per_group $spare_tie_master]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    # names by kind, so that a configuration can name the flops and ties of every group
    if {$master_name eq $spare_tie_master} {
      set name [format "spare_g%02d_tie%d" $group [llength $ties]]
    } elseif {[$master isSequential]} {
      set name [format "spare_g%02d_flop" $group]
    } else {
      set name [format "spare_g%02d_%02d" $group $index]
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$anchor_x + ($index % $spare_group_columns - $spare_group_columns / 2) * $spare_column_step}]
    set y [expr {$anchor_y + ($index / $spare_group_columns) * $row_height}]
    set x [expr {min(max($x, $core_left), $core_right - [$master getWidth] / double($dbu))}]
    set y [expr {min($y, $core_top - $row_height)}]
    $inst setLocation [expr {$site * round($x * $dbu / $site)}] [expr {[$core yMin] + $row * int(($y - $core_bottom) * $dbu / $row)}]
    $inst setPlacementStatus FIRM
    if {$master_name eq $spare_tie_master} {
      lappend ties $inst
    } else {
      lappend members $inst
    }
    incr index
  }

  # ties
  # Each input of the group, its flop's clock and scan pins included, is tied low through the
  # nearer of the group's tie cells. Outputs stay open.
  set tie_places {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_places [list {*}[$tie getLocation] $net]
    lappend spare_nets $net
  }
  foreach inst $members {
    lassign [$inst getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap place $tie_places {
      list [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}] [lindex $place 2]
    }]] 0 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $nearest
      }
    }
  }
  lappend spare_insts {*}$members {*}$ties
  lappend spare_plan [list [format g%02d $group] $label $anchor_x $anchor_y [concat $members $ties]]
  incr group
}
puts "spares: $group groups of [llength $spare_group_masters] cells and $spare_ties_per_group ties"

# No repair, buffering, resizing or clock tree may take a spare or its tie nets.
foreach inst $spare_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}
