# Every failing setup endpoint of a level, timed as sign-off times it: the sign-off run's layout,
# libraries, parasitics, SDC and variables, read from its script (SIGNOFF_STA, the sta.tcl of a
# mode and corner under OUT/timing), with a path report for scripts/path_classes.py.
#   SIGNOFF_STA=OUT/timing/func/SS/sta.tcl PATH_REPORT=FILE [PATH_REPORT_SLACK_PS=0] openroad -exit scripts/path_report.tcl
proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
namespace eval ::so {}
set channel [open [required_env SIGNOFF_STA]]
set settings 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(tcl|here|odb|libs|spef|sdc|vars|root|helper) } $line]} {
    eval $line
    incr settings
  }
}
close $channel
if {$settings != 9} {
  puts "FAIL: found $settings of the 9 settings in $::env(SIGNOFF_STA)"
  exit 1
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
  read_sdc $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set slack [expr {[info exists ::env(PATH_REPORT_SLACK_PS)] ? $::env(PATH_REPORT_SLACK_PS) : 0}]
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack \
  -fields {input_pin} -format full -digits 1 > $::env(PATH_REPORT)
puts "path report: $::env(PATH_REPORT)"
