# Views, design and parasitics shared by the project's sign-off scripts (openroad)
# The SDC is sourced at global level, so these scripts keep their variable names apart from the ones it sets.
source flow/lib/asap7.tcl

# Fails the script with a message that the make target shows.
proc fail_check {message} {
  puts "FAIL: $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_check "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    fail_check "missing input $path"
  }
  return $path
}

# The SRAMs have a typical view only, which serves every corner.
proc read_corner_libs {corner} {
  global platform_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty [required_file [lindex [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] 0]]
    foreach group {AO INVBUF OA SIMPLE} {
      set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
      if {$files eq ""} {
        fail_check "no $group $vt library for corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

proc read_macro_lefs {lefs} {
  global platform_dir
  read_asap7_lefs
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  foreach lef $lefs {
    read_lef [required_file $lef]
  }
}

# Flat design from the netlists of every level
proc read_flat_design {top netlists} {
  foreach netlist $netlists {
    read_verilog [required_file $netlist]
  }
  # The hierarchy is kept, since read_spef -path needs the partition instances.
  link_design -hier $top
}

# One parasitics file a level, as pairs of instance path and file, with - for the top itself
proc read_parasitics {spefs} {
  foreach {path spef} $spefs {
    if {$path eq "-"} {
      read_spef [required_file $spef]
    } else {
      read_spef -path $path [required_file $spef]
    }
  }
}

# The mode's SDC as it is read once the clock tree is built.
proc read_mode_sdc {sdc} {
  set ::clock_tree_built 1
  read_sdc [required_file $sdc]
  set_propagated_clock [all_clocks]
}

# A net that the files miss, or that they cover only in part where it enters a partition, would
# be timed with ideal wires. Drivers without a load have no net in the files and are left out.
proc drivers_with_load {names} {
  set count 0
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      # The top instance's pin of a port has no net in openroad, and its term has.
      set net [[[[sta::top_instance] find_pin $name] term] net]
    } else {
      fail_check "no pin or port $name in the parasitic annotation report"
    }
    # The driver is one of the pins and ports on its net.
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr count
    }
  }
  return $count
}

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set unannotated [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  set partial [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$unannotated < 0 || $partial < $unannotated} {
    fail_check "no parasitic annotation report"
  }
  set names [lmap line [lrange $annotation $unannotated+1 $partial-1] {string trim $line}]
  set missing [drivers_with_load [lsearch -all -inline -not -exact $names ""]]
  set partly [lindex [lindex $annotation $partial] 1]
  puts "FIGURE unannotated_loaded_drivers $missing"
  puts "FIGURE partially_annotated_drivers $partly"
  if {$missing + $partly > 0} {
    fail_check "$missing driven nets have no parasitics and $partly have them in part"
  }
}
