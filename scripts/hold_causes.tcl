# Cause and slack of the worst hold path through each hold buffer, in one mode at FF on the routed layout
source scripts/own_checks.tcl

set clock_mode [required_env CLOCK_MODE]
set mode_sdc [required_file [required_env MODE_SDC]]
set causes_file [required_env HOLD_CAUSES]
set partition_masters [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : "fmw_port"}]

# A partition is read from its fast view, so that its pins are timed at FF as well.
read_macro_lefs [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}]
read_corner_libs FF
if {[info exists ::env(LAYOUT_LIBS)]} {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty [required_file $lib]
  }
}
read_def [required_file [required_env LAYOUT_DEF]]

# A SPEF cut off inside a net ends in a syntax error. One cut between two nets reads cleanly
# and is caught by the annotation check.
set spef [required_file [required_env LAYOUT_SPEF]]
proc read_layout_spef {spef} {
  if {[catch {read_spef $spef} message]} {
    fail_check "can't read $spef: $message"
  }
}
read_layout_spef $spef

# openroad disables the clock arc of an ICG whose SE pin is held at 1, which leaves the gated
# registers without a clock in the shift mode (four in five at the partition). The ICGs' SE pins
# are held at 0 instead, which passes the clock just the same, and before the SDC is read, since
# its port budgets are taken from the clock arrivals at every register.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {$gate_enables ne ""} {
  set_case_analysis 0 $gate_enables
}

# The repair saw the functional SDC with scan_en free, so the scan paths count in that mode too.
set ::clock_tree_built 1
if {$clock_mode eq "func"} {
  read_flow_sdc $mode_sdc
} else {
  read_sdc $mode_sdc
}
set_propagated_clock [all_clocks]

# The SDC sets loads, which count only once the parasitics are read again.
read_layout_spef $spef
check_annotation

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

# One line a buffer: its name and area, and the slack and cause of its worst hold path
proc buffer_line {inst path} {
  set area [format %.6f [master_area [$inst getMaster]]]
  if {$path eq ""} {
    return "buffer [$inst getName] $area none other"
  }
  return [format "buffer %s %s %.3f %s" [$inst getName] $area [get_property $path slack] [cause_of $path]]
}

# A search through a pin recomputes the arrivals of the whole level, which takes the top's
# buffers about 40 minutes. Where a buffer's fanout ends at one endpoint and the worst path
# to it runs through the buffer, that path is the worst through the buffer, so we take it from
# the endpoint. The other buffers are searched through last. The timing graph must exist before
# its edges are walked, and a fanout of more than 64 pins goes to the search.
report_worst_slack -min -digits 1
set lines [list "design [$block getName]" [format "cells %d %.6f" $cell_count $cell_area]]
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
    lappend lines [buffer_line $inst ""]
  } elseif {[llength $paths] == 1 && $pin in [[[lindex $paths 0] path] pins]} {
    lappend lines [buffer_line $inst [lindex $paths 0]]
  } else {
    lappend searched $inst $pin
  }
}
foreach {inst pin} $searched {
  lappend lines [buffer_line $inst [lindex [find_timing_paths -through $pin -path_delay min -sort_by_slack] 0]]
}
lappend lines "note [expr {[llength $searched] / 2}] of [llength $hold_buffers] buffers took a search through the buffer"

set handle [open $causes_file w]
puts $handle [join $lines "\n"]
close $handle
puts "hold causes ($clock_mode, FF): [llength $hold_buffers] buffers written to $causes_file"
