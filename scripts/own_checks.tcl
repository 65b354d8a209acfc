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
