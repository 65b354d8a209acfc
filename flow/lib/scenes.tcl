# ASAP7 corners and the two modes as timing scenes, for repair and reports after the clock trees

# Each corner's libraries of all three threshold flavors, with the dont-use list of read_asap7_slow_libs.
proc read_asap7_corner_libs {corners} {
  global platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
  }
  set_dont_use {ICG* DFFHQx4* DFFLQ* DFFHQNx* SDFL* DHL* DLL* HB*}
}

# Functional mode in the corners' own scenes, and shift mode in scenes shift_CORNER. Called again
# once the clock trees exist, it reads both SDCs anew, so that port budgets follow the trees.
# The shift SDC is read only once its scenes exist, because its port budgets count from the
# mean arrival of the test clock, which needs a timed scene of that mode.
proc read_flow_modes {func_sdc shift_sdc} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set_mode func
  read_flow_sdc $func_sdc
  set_mode shift
  if {![llength [lsearch -all $scenes shift_*]]} {
    foreach corner $scenes {
      define_scene shift_$corner -mode shift -liberty [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
    }
  }
  read_sdc $shift_sdc
  set_mode func
}

# Worst setup and hold slack of every scene, one line each
proc write_scene_summary {file} {
  set summary [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} {
      set paths [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set violations [llength [find_timing_paths -scenes $name -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
      puts $summary [format "%-9s %s %8.1f ps  %5d failing  %s" $name $side [get_property $path slack] $violations \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $summary
}
