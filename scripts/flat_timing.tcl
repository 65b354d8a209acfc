# Setup and hold slack across the levels, timed flat from every level's netlist and parasitics
source scripts/own_checks.tcl

set design_top [required_env DESIGN_TOP]
set clock_mode [required_env CLOCK_MODE]
set lib_corner [required_env CORNER]

read_macro_lefs {}
read_corner_libs $lib_corner
set spefs [expr {[info exists ::env(SPEFS)] ? $::env(SPEFS) : ""}]
if {$spefs eq ""} {
  puts "note: no parasitics read, wires are ideal"
}
read_flat_design $design_top [required_env NETLISTS]
read_parasitics $spefs
read_mode_sdc [required_env MODE_SDC]
# The SDC sets loads, which count only once the parasitics are read again.
read_parasitics $spefs
if {[info exists ::env(PARASITICS_NOTE)]} {
  puts "note: $::env(PARASITICS_NOTE)"
}

# Setup is judged at the slow corner, hold at every corner.
set sides [expr {$lib_corner eq "SS" ? {max min} : {min}}]
set failures 0
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    fail_check "no $check paths in $clock_mode at $lib_corner"
  }
  set worst_path [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  set worst [get_property $worst_path slack]
  puts [format "worst %s path: %s -> %s" $check \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]

  # The total is read last, since it reruns the search and frees the paths above.
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "FIGURE %s_wns_%s_%s_ps %.1f" $check $clock_mode $lib_corner $worst]
  puts [format "FIGURE %s_tns_%s_%s_ps %.1f" $check $clock_mode $lib_corner $total]
  if {$worst < 0} {
    incr failures
  }
}

puts "flat timing ($clock_mode, $lib_corner): [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
