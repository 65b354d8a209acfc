# Area of the hold repair buffers as a share of the standard-cell area, by the cause of each
source scripts/own_checks.tcl

set hold_target [required_env HOLD_TARGET_PCT]
set layout_def [required_env LAYOUT_DEF]
set layout_spef [required_env LAYOUT_SPEF]
set mode_sdcs [required_env MODE_SDCS]
set work_dir [required_env HOLD_WORK]
file mkdir $work_dir

# One session a mode, all at once. The SDCs take their port budgets from the clock arrivals of
# the session, and that lookup fails on the paths of a mode read before, so the modes can't
# share a session. The sessions inherit this one's settings.
set sessions {}
foreach {mode sdc} $mode_sdcs {
  set ::env(CLOCK_MODE) $mode
  set ::env(MODE_SDC) [required_file $sdc]
  set ::env(HOLD_CAUSES) $work_dir/hold_causes_$mode.txt
  file delete $::env(HOLD_CAUSES)
  set log $work_dir/hold_causes_$mode.log
  dict set sessions $mode [open "|[info nameofexecutable] -no_init -exit scripts/hold_causes.tcl >& $log" w]
}

# A session that fails leaves its FAIL or error lines in its log.
set failed 0
dict for {mode channel} $sessions {
  if {![catch {close $channel}]} {
    continue
  }
  set log $work_dir/hold_causes_$mode.log
  set handle [open $log]
  set reasons [lsearch -all -inline -regexp [split [read $handle] "\n"] {^(FAIL|Error|\[ERROR)}]
  close $handle
  if {[llength $reasons] == 0} {
    set reasons [list "ended without a result, see $log"]
  }
  foreach reason $reasons {
    puts "FAIL: $mode mode: [regsub {^FAIL: } $reason {}]"
  }
  incr failed
}
if {$failed} {
  fail_check "hold causes missing from $failed of [dict size $sessions] modes"
}

# Each buffer takes the cause of the mode with the lower slack. A buffer with no hold path in
# any mode is counted as other.
set designs {}
set cells {}
set area_of {}
set slack_of {}
set cause_of {}
set mode_of {}
dict for {mode channel} $sessions {
  set handle [open $work_dir/hold_causes_$mode.txt]
  foreach line [split [read $handle] "\n"] {
    switch [lindex $line 0] {
      design {
        dict set designs [lindex $line 1] 1
      }
      cells {
        dict set cells $mode [lrange $line 1 2]
      }
      note {
        puts "note: $mode mode, [lrange $line 1 end]"
      }
      buffer {
        lassign $line - name area slack cause
        dict set area_of $name $area
        if {$slack eq "none"} {
          continue
        }
        if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} {
          dict set slack_of $name $slack
          dict set cause_of $name $cause
          dict set mode_of $name $mode
        }
      }
    }
  }
  close $handle
}
if {[llength [lsort -unique [dict values $cells]]] != 1} {
  fail_check "the modes count different standard cells: $cells"
}
lassign [lindex [dict values $cells] 0] cell_count cell_area
if {[dict size $area_of] == 0} {
  puts "note: no hold buffers found, so the layout comes before hold repair or the repair named its buffers otherwise"
}

set area_by_cause {crossing 0.0 macro 0.0 scan 0.0 other 0.0}
set count_by_cause {crossing 0 macro 0 scan 0 other 0}
set count_by_mode {}
dict for {name area} $area_of {
  set cause [expr {[dict exists $cause_of $name] ? [dict get $cause_of $name] : "other"}]
  dict set area_by_cause $cause [expr {[dict get $area_by_cause $cause] + $area}]
  dict incr count_by_cause $cause
  if {[dict exists $mode_of $name]} {
    dict incr count_by_mode [dict get $mode_of $name]
  }
}

# report
# The same lines go to HOLD_REPORT when it is set, for the hand-off folder.
set report_lines {}
proc report {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

set modes [dict keys $sessions]
set hold_count [dict size $area_of]
set hold_area [tcl::mathop::+ {*}[dict values $area_by_cause]]
set share [expr {100.0 * $hold_area / $cell_area}]
report "hold buffers of [join [dict keys $designs]] from [file tail $layout_def] and [file tail $layout_spef],\
  [join $modes " and "] [expr {[llength $modes] > 1 ? "modes" : "mode"}] at FF"
report "rule: a hold buffer is a cell named hold<N> on a BUF* or HB* master. Each mode is timed at FF on"
report "the extracted wires and gives the worst hold path through the buffer. Of these paths the one with"
report "the lower slack (the first mode's on a tie) sets the cause, by the first of these that matches:"
report "  crossing  the path ends at a port or a partition pin"
report "  macro     the path ends at an SRAM pin"
report "  scan      the path ends at a scan input (SI)"
report "  crossing  the path starts at a port or a partition pin, or launch and capture clocks differ"
report "  other     anything else, or no hold path through the buffer in any mode"
report [format "%-10s %8s %10s %10s %8s" cause buffers "count %" "area um2" "area %"]
foreach cause {crossing macro scan other} {
  report [format "%-10s %8d %10.2f %10.2f %8.2f" $cause [dict get $count_by_cause $cause] \
    [expr {100.0 * [dict get $count_by_cause $cause] / $cell_count}] [dict get $area_by_cause $cause] \
    [expr {100.0 * [dict get $area_by_cause $cause] / $cell_area}]]
}
report [format "%-10s %8d %10.2f %10.2f %8.2f" total $hold_count [expr {100.0 * $hold_count / $cell_count}] $hold_area $share]
report [format "standard cells: %d, %.2f um2 (fill, taps and blocks left out)" $cell_count $cell_area]
report "note: worst path of each buffer by mode, [join [lmap mode $modes {format "%s %d" $mode [expr {[dict exists $count_by_mode $mode] ? [dict get $count_by_mode $mode] : 0}]}] ", "], none [expr {$hold_count - [dict size $mode_of]}]"
foreach cause {crossing macro scan other} {
  report [format "FIGURE hold_buffer_%s_pct %.2f" $cause [expr {100.0 * [dict get $area_by_cause $cause] / $cell_area}]]
}
report [format "FIGURE hold_buffers %d" $hold_count]
report [format "FIGURE hold_buffer_count_pct %.2f" [expr {100.0 * $hold_count / $cell_count}]]
report [format "FIGURE hold_buffer_area_um2 %.2f" $hold_area]
report [format "FIGURE cell_area_um2 %.2f" $cell_area]
report [format "FIGURE hold_buffer_pct %.2f" $share]
set verdict [expr {$share > $hold_target ? "FAIL" : "PASS"}]
report [format "hold buffers: %s (%.2f%% of the standard-cell area, limit %s%%)" $verdict $share $hold_target]

if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
  set handle [open $::env(HOLD_REPORT) w]
  puts $handle [join $report_lines "\n"]
  close $handle
}
exit [expr {$verdict eq "FAIL"}]
