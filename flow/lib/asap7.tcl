# ASAP7 views at the slow corner, for every stage of every level
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_asap7_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc read_asap7_slow_libs {} {
  global platform_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
  }
  # Repair keeps to flops with a scan twin and adds no clock gate. The HB delay cells serve
  # hold repair alone, which frees them, since repair would otherwise take them as buffers.
  set_dont_use {ICG* DFFHQx4* DFFLQ* DFFHQNx* SDFL* DHL* DLL* HB*}
}

# Reads the functional SDC with scan_en left free, so that the shift paths through the
# scan inputs get hold repair as well. scan_en is then timed from core_clk, which gives
# it a buffer tree. It changes only between shift and capture under the 10 ns test clock,
# so it gets ten core cycles and no hold check.
proc read_flow_sdc {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

proc set_asap7_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets route on M5 and above, with far less resistance than the platform's clock estimate.
  set_wire_rc -clock -layer M5
}

# layer resistance before extraction
# The router's extraction takes the resistance of wires and cuts from the layers in the database,
# which set_layer_rc fills and a DEF read back does not carry. Without them it guesses from the
# layer sizes, which gave release 1.3's top 28% more resistance than its routing session, so we
# stop instead. set_layer_rc scales by the Liberty units, and values set before a Liberty is read
# come out 1e-9 too small, which this catches as well.
proc check_asap7_rc {} {
  global platform_dir
  set tech [ord::get_db_tech]
  set rc_file [open $platform_dir/setRC.tcl]
  set checked 0
  foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kilohms]} {
      continue
    }
    set layer [$tech findLayer $name]
    set expected [expr {$kilohms * 1000}]
    if {$kind eq "layer"} {
      set expected [expr {$expected * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    set ohms [$layer getResistance]
    if {abs($ohms - $expected) > 0.001 * $expected} {
      close $rc_file
      error "layer $name has $ohms ohms in the database against $expected from setRC.tcl: run set_asap7_rc after the Liberty files"
    }
    incr checked
  }
  close $rc_file
  if {$checked == 0} {
    error "no set_layer_rc resistance found in $platform_dir/setRC.tcl"
  }
}
