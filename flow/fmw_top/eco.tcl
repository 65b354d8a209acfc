# fmw_top timing ECO on the routed database, then the final database, netlist and parasitics
source flow/fmw_top/setup.tcl
source flow/lib/scenes.tcl

read_top_corners
read_db $block_dir/routed.odb
set ::clock_tree_built 1
read_top_modes
set_propagated_clock [all_clocks]
set_asap7_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# repair on extracted wires
# The fillers go first to leave room for new cells, and come back once the rounds are routed.
remove_fillers
repair_routed_timing -rounds $eco_rounds -hold_margin $hold_margin -setup_margin $setup_margin

# leftover markers
# The router can leave a few spacing markers and shorts where a wire meets an SRAM's M4 pin
# beside the macro's supply pin, since it does not move what is fixed there. The wires of every
# signal net in a marker are removed and routed again, which cleared them in one round.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return $names
}

set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  detailed_route -check_only -output_drc $block_dir/eco_drc.rpt
  set names [marker_nets $block_dir/eco_drc.rpt]
  puts "eco: [llength $names] nets in the router's markers"
  if {![llength $names]} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -verbose 1
}

# SRAM clock lead
# The taps were chosen on estimated wires. On extracted ones, each tap buffer takes the
# threshold flavor of its size that brings the farthest of its macros closest to the planned lead. The
# flavors share a footprint and pins, so no wire changes.
extract_parasitics -allow_connection_faults
set sram_target [expr {[lindex [register_arrivals core_clk] 2] - $sram_clock_lead}]
foreach buffer [$block getInsts] {
  if {![regexp {^sram_clock_buffer\d+$} [$buffer getName]]} {
    continue
  }
  set sram_pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend sram_pins $iterm
    }
  }
  set size [regsub {_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] {}]
  unset_dont_touch [get_cells [$buffer getName]]
  set best [$buffer getMaster]
  set best_error 1e9
  foreach flavor {SL L R} {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
    set error [tcl::mathfunc::max {*}[lmap sram_pin $sram_pins {expr {abs([pin_arrival $sram_pin] - $sram_target)}}]]
    if {$error < $best_error} {
      set best [$buffer getMaster]
      set best_error $error
    }
  }
  $buffer swapMaster $best
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "clock: SRAM tap %s as %s, %.1f ps from the aim" [$buffer getName] [$best getName] $best_error]
}

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $block_dir/final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# Any marker left after the rounds above fails the stage once the database is written.
extract_parasitics -allow_connection_faults
write_spef $block_dir/final.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $block_dir/final_hold.rpt
write_clock_summary $block_dir/final_clocks.txt
write_slack_summary $block_dir/final_summary.txt
write_scene_summary $block_dir/final_scenes.txt
