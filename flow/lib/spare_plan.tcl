# Spare groups after legalization: fixed for the rest of the flow, with their plan and summary
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}

set plan [open $block_dir/spare_plan.txt w]
puts $plan "group region anchor_x anchor_y placed_x placed_y spread_um farthest_um"
set farthest_all 0.0
set spare_area 0.0
foreach entry $spare_plan {
  lassign $entry group label anchor_x anchor_y members
  set xs {}
  set ys {}
  set farthest 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, hypot($x - $anchor_x, $y - $anchor_y))}]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set farthest_all [expr {max($farthest_all, $farthest)}]
  puts $plan [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f" $group $label $anchor_x $anchor_y \
    [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}] $spread $farthest]
}
close $plan

set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cell_count
  }
}
set group_count [llength $spare_plan]
set summary [open $block_dir/spares_summary.txt w]
set labels [lmap entry $spare_plan {lindex $entry 1}]
puts $summary "spare groups: $group_count ([llength [lsearch -all $labels band]] band, [llength [lsearch -all $labels strip]] strip, dense the rest)"
puts $summary [format "spare cells: %d, tie cells: %d, %.2f%% of %d placed cells, %.1f um2" \
  [expr {$group_count * [llength $spare_group_masters]}] [expr {$group_count * $spare_ties_per_group}] \
  [expr {100.0 * [llength $spare_insts] / $cell_count}] $cell_count $spare_area]
puts $summary [format "farthest cell from its group's anchor: %.1f um" $farthest_all]
close $summary
