# Area of the hold repair buffers as a share of the standard-cell area, by the cause of each
source scripts/own_checks.tcl

set hold_target [required_env HOLD_TARGET_PCT]
set partition_masters [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : "fmw_port"}]

read_macro_lefs [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}]
read_corner_libs SS
if {[info exists ::env(LAYOUT_LIBS)]} {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty [required_file $lib]
  }
}
read_def [required_file [required_env LAYOUT_DEF]]

# The repair saw the functional SDC with scan_en and test_mode free, so the scan paths count too.
set ::clock_tree_built 1
read_flow_sdc [required_file [required_env MODE_SDC]]
set_propagated_clock [all_clocks]
set_asap7_rc
estimate_parasitics -placement

# The hold repair names each buffer it inserts hold<N> and takes a buffer or delay cell for it.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(HB|BUF)\w+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# cell area
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {$cell_area == 0.0} {
  fail_check "no standard cells in the layout"
}
if {[llength $hold_buffers] == 0} {
  puts "note: no hold buffers found, so the layout comes before hold repair or the repair named its buffers otherwise"
}

# The cause of a buffer is read from the worst hold path through it: its endpoint on a macro
# pin or a scan input, or its start at a port, a partition or another clock (a crossing).
proc cause_of {path} {
  global partition_masters
  # A pin name without an instance is a port of the level.
  set end [get_property $path endpoint]
  if {[string first / [get_full_name $end]] < 0} {
    return crossing
  }
  set end_cell [get_cells -of_objects $end]
  if {[get_property $end_cell is_macro]} {
    return [expr {[get_property $end_cell ref_name] in $partition_masters ? "crossing" : "macro"}]
  }
  if {[regexp {/SI$} [get_full_name $end]]} {
    return scan
  }
  set start [get_property $path startpoint]
  if {[string first / [get_full_name $start]] < 0 || [get_property [get_cells -of_objects $start] ref_name] in $partition_masters} {
    return crossing
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  return other
}

# Endpoints in the fanout of a pin, or none once the fanout passes the size limit
proc fanout_endpoints {pin limit} {
  set endpoints {}
  set seen {}
  set pending [$pin vertices]
  while {[llength $pending] > 0} {
    set pending [lassign $pending vertex]
    set edges [$vertex out_edge_iterator]
    set is_endpoint 1
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational "tristate enable" "tristate disable"}} {
        continue
      }
      set is_endpoint 0
      set next [$edge to]
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend pending $next
      }
    }
    $edges finish
    if {$is_endpoint} {
      lappend endpoints [$vertex pin]
    }
    if {[dict size $seen] > $limit} {
      return {}
    }
  }
  return $endpoints
}

# A search through a pin recomputes the arrivals of the whole level, which takes the top's
# 9,700 buffers about 40 minutes. Where a buffer's fanout ends at one endpoint and the worst path
# to it runs through the buffer, that path is the worst through the buffer, so we take it from
# the endpoint. The other buffers are searched through last. The timing graph must exist before
# its edges are walked, and a fanout of more than 64 pins goes to the search.
report_worst_slack -min -digits 1
set area_of {macro 0.0 scan 0.0 crossing 0.0 other 0.0}
set count_of {macro 0 scan 0 crossing 0 other 0}
set searched {}
foreach inst $hold_buffers {
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {$pin eq ""} {
    fail_check "no timing pin for [$inst getName]/Y"
  }
  set endpoints [fanout_endpoints $pin 64]
  if {[llength $endpoints] != 1} {
    lappend searched $inst $pin
    continue
  }
  set paths [find_timing_paths -to $endpoints -path_delay min]
  if {[llength $paths] == 0} {
    set cause other
  } elseif {[llength $paths] == 1 && $pin in [[[lindex $paths 0] path] pins]} {
    set cause [cause_of [lindex $paths 0]]
  } else {
    lappend searched $inst $pin
    continue
  }
  dict set area_of $cause [expr {[dict get $area_of $cause] + [master_area [$inst getMaster]]}]
  dict incr count_of $cause
}
foreach {inst pin} $searched {
  set paths [find_timing_paths -through $pin -path_delay min]
  set cause [expr {[llength $paths] == 0 ? "other" : [cause_of [lindex $paths 0]]}]
  dict set area_of $cause [expr {[dict get $area_of $cause] + [master_area [$inst getMaster]]}]
  dict incr count_of $cause
}
puts "note: [expr {[llength $searched] / 2}] of [llength $hold_buffers] buffers took a search through the buffer"

# report
# The same lines go to HOLD_REPORT when it is set, for the hand-off folder.
set report_lines {}
proc report {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

set hold_area [tcl::mathop::+ {*}[dict values $area_of]]
set share [expr {100.0 * $hold_area / $cell_area}]
report "hold buffers of [[ord::get_db_block] getName] from [file tail $::env(LAYOUT_DEF)], functional mode at SS, wires estimated from placement"
report "rule: a hold buffer is a cell named hold<N> on a BUF* or HB* master; its cause is taken from the"
report "worst hold path through it, by the first of these that matches:"
report "  crossing  the path ends at a port or a partition pin"
report "  macro     the path ends at an SRAM pin"
report "  scan      the path ends at a scan input (SI)"
report "  crossing  the path starts at a port or a partition pin, or launch and capture clocks differ"
report "  other     anything else, or no hold path through the buffer"
report [format "%-10s %8s %10s %10s %8s" cause buffers "count %" "area um2" "area %"]
foreach cause {crossing macro scan other} {
  report [format "%-10s %8d %10.2f %10.2f %8.2f" $cause [dict get $count_of $cause] \
    [expr {100.0 * [dict get $count_of $cause] / $cell_count}] [dict get $area_of $cause] \
    [expr {100.0 * [dict get $area_of $cause] / $cell_area}]]
}
report [format "%-10s %8d %10.2f %10.2f %8.2f" total [llength $hold_buffers] \
  [expr {100.0 * [llength $hold_buffers] / $cell_count}] $hold_area $share]
report [format "standard cells: %d, %.2f um2 (fill, taps and blocks left out)" $cell_count $cell_area]
foreach cause {crossing macro scan other} {
  report [format "FIGURE hold_buffer_%s_pct %.2f" $cause [expr {100.0 * [dict get $area_of $cause] / $cell_area}]]
}
report [format "FIGURE hold_buffers %d" [llength $hold_buffers]]
report [format "FIGURE hold_buffer_count_pct %.2f" [expr {100.0 * [llength $hold_buffers] / $cell_count}]]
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
