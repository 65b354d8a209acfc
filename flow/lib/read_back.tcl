# Reads hand-off views back in a fresh session: a block's LEF and Liberty, or a netlist with its SPEF and SDC
source flow/lib/asap7.tcl

proc fail_read_back {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_read_back "$name is not set"
  }
  return $default
}

proc existing {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail_read_back "missing or empty file $path"
  }
  return $path
}

set step [setting READ_BACK_STEP]
set work_dir [setting READ_BACK_WORK]
file mkdir $work_dir

read_asap7_lefs
foreach lef [setting READ_BACK_LEFS -] {
  if {$lef ne "-"} {
    read_lef [existing $lef]
  }
}

# LEF and Liberty of a block
# Each Liberty file gets a corner of its own, as a chip's flow reads them, and a wrapper with one
# instance of the block is linked against the LEF and every corner.
if {$step eq "views"} {
  set block [setting READ_BACK_BLOCK]
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    fail_read_back "no macro $block in the LEF files"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]

  set libs [setting READ_BACK_LIBS]
  set corners [lmap lib $libs {file rootname [file tail $lib]}]
  define_corners {*}$corners
  foreach corner $corners lib $libs {
    read_liberty -corner $corner [existing $lib]
  }
  set cells [get_lib_cells -quiet */$block]
  if {[llength $cells] != [llength $libs]} {
    fail_read_back "[llength $cells] Liberty cells $block in [llength $libs] files"
  }
  foreach cell $cells {
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    if {$lib_pins ne $lef_pins} {
      set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
      set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
      fail_read_back "pins of [get_full_name $cell] differ from the LEF: [lrange $only_lef 0 4] only in the LEF,\
        [lrange $only_lib 0 4] only in the Liberty"
    }
  }

  set wrapper [file join $work_dir wrapper.v]
  set handle [open $wrapper w]
  puts $handle "module read_back_wrapper ();\n  $block u_block ();\nendmodule"
  close $handle
  read_verilog $wrapper
  link_design read_back_wrapper
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
    fail_read_back "the wrapper did not link to $block"
  }
  puts [format "read back: PASS (%s: LEF macro with %d signal pins, %d Liberty corners %s)" \
    $block [llength $lef_pins] [llength $corners] [join $corners {, }]]
  exit 0
}

if {$step ne "netlist"} {
  fail_read_back "unknown READ_BACK_STEP $step"
}

# netlist, parasitics and constraints
read_asap7_slow_libs
foreach lib [setting READ_BACK_LIBS -] {
  if {$lib ne "-"} {
    read_liberty [existing $lib]
  }
}
set top [setting READ_BACK_TOP]
read_verilog [existing [setting READ_BACK_NETLIST]]
link_design $top
set leaf_count [sta::network_leaf_instance_count]
if {$leaf_count == 0} {
  fail_read_back "$top links with no cells"
}
set summary [format "%s linked, %d cells" $top $leaf_count]

# Every driver must get its parasitics from the file. Only a driver whose net has no load at all
# (an unused carry or SRAM output) has no wire, so it is counted apart.
set spef [setting READ_BACK_SPEF -]
if {$spef ne "-"} {
  read_spef [existing $spef]
  set annotation [file join $work_dir annotation.txt]
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set unannotated -1
  set partial -1
  set dangling 0
  set faults {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set partial $count
    } elseif {[regexp {^\S+$} $line] && $unannotated >= 0 && $partial < 0} {
      set pin [get_pins -quiet $line]
      if {$pin eq ""} {
        set pin [get_ports -quiet $line]
      }
      if {$pin eq ""} {
        fail_read_back "unannotated driver $line is no pin of $top"
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      if {$loads > 0} {
        lappend faults $line
      } else {
        incr dangling
      }
    } elseif {$line ne ""} {
      fail_read_back "unparsed line in the annotation report: $line"
    }
  }
  if {$unannotated < 0 || $partial < 0} {
    fail_read_back "no driver counts in the annotation report $annotation"
  }
  if {[llength $faults] > 0 || $partial > 0} {
    fail_read_back "[llength $faults] drivers with loads have no parasitics ([lrange $faults 0 4]), $partial in part only"
  }
  append summary [format ", every loaded net annotated from %s (%d drivers without a load, no wire)" [file tail $spef] $dangling]
}

set sdc [setting READ_BACK_SDC -]
if {$sdc ne "-"} {
  set ::clock_tree_built 1
  read_sdc [existing $sdc]
  if {[llength [all_clocks]] == 0} {
    fail_read_back "$sdc defines no clock on $top"
  }
  set clock_count [llength [all_clocks]]
  append summary [format ", %s read with %d clock%s" [file tail $sdc] $clock_count [expr {$clock_count == 1 ? "" : "s"}]]
}
puts "read back: PASS ($summary)"
