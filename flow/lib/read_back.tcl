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

# Verilog wrapper with one instance of the block, named u_block, and a port for each of its pins
proc write_wrapper {path block master} {
  set scalars {}
  set buses {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {$direction ni {input output inout}} {
      fail_read_back "pin $name of $block has direction [$mterm getIoType]"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict set buses $base $direction
      dict lappend bits $base $index
    } elseif {[regexp {^\w+$} $name]} {
      dict set scalars $name $direction
    } else {
      fail_read_back "pin $name of $block has no Verilog name"
    }
  }
  set ports [concat [dict keys $scalars] [dict keys $buses]]
  set lines [list "module read_back_wrapper ([join $ports {, }]);"]
  dict for {name direction} $scalars {
    lappend lines "  $direction $name;"
  }
  dict for {name direction} $buses {
    set indices [dict get $bits $name]
    lappend lines "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  lappend lines "  $block u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);" endmodule
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# The parts of a path exception: command, value, sides (max, min), from, to, through and flags
proc exception_parts {command arguments} {
  set parts [dict create command $command value {} sides {max min}]
  if {$command eq "set_max_delay"} {
    dict set parts sides max
  } elseif {$command eq "set_min_delay"} {
    dict set parts sides min
  }
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        dict set parts [string range $word 1 end] [lindex $arguments [incr index]]
      }
      -setup {
        dict set parts sides max
      }
      -hold {
        dict set parts sides min
      }
      -start - -end - -ignore_clock_latency {
        dict lappend parts flags $word
      }
      default {
        if {[string match -* $word]} {
          fail_read_back "$command $word has no check in the read-back"
        }
        dict set parts value $word
      }
    }
  }
  return $parts
}

# The block's own SDC stands in for the chip's constraints at the wrapper's ports, less the path
# exceptions, which are held back while it is read. Those between clocks are applied again. Those
# on the block's ports are returned, to be checked against the views with the lines handed off
# with them, and those on pins inside the block, which the wrapper lacks, are only counted.
proc read_block_sdc {sdc} {
  set commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
  set ::held_exceptions {}
  foreach command $commands {
    rename ::$command ::held_$command
    proc ::$command {args} "lappend ::held_exceptions \[list $command \$args\]"
  }
  set status [catch {read_sdc $sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  if {$status} {
    fail_read_back "$sdc does not read on the wrapper: $message"
  }

  set on_ports {}
  set between_clocks 0
  set inside 0
  foreach held $::held_exceptions {
    lassign $held command arguments
    set parts [exception_parts $command $arguments]
    set lists [lmap key {from to through} {expr {[dict exists $parts $key] ? [dict get $parts $key] : [continue]}}]
    set types [lsort -unique [lmap object [concat {*}$lists] {sta::object_type $object}]]
    set others [lmap type $types {expr {$type in {Clock Port} ? [continue] : $type}}]
    if {{} in $lists} {
      incr inside
    } elseif {$types eq "Clock"} {
      $command {*}$arguments
      incr between_clocks
    } elseif {"Port" in $types && ![llength $others] && ![dict exists $parts through]} {
      lappend on_ports $parts
    } else {
      incr inside
    }
  }
  return [list $on_ports $between_clocks $inside]
}

# Every path from or to a port named by a path exception must show that exception's effect:
# a multicycle capture edge, a path delay bound or no timed path at all. Returns one line for
# each exception that some port misses, with the first fault found.
proc port_exception_faults {exceptions} {
  set setup_cycles {}
  foreach parts $exceptions {
    if {[dict get $parts command] eq "set_multicycle_path" && [dict get $parts sides] eq "max"} {
      foreach key {from to} {
        foreach port [expr {[dict exists $parts $key] ? [dict get $parts $key] : {}}] {
          dict set setup_cycles [get_full_name $port] [dict get $parts value]
        }
      }
    }
  }
  set lines {}
  foreach parts $exceptions {
    set command [dict get $parts command]
    set value [dict get $parts value]
    set title [string trim "$command $value [expr {[llength [dict get $parts sides]] == 1 && $command ne "set_max_delay" ?
      [dict get {max -setup min -hold} [dict get $parts sides]] : ""}]"]
    set faults {}
    foreach key {from to} {
      if {![dict exists $parts $key]} {
        continue
      }
      foreach port [dict get $parts $key] {
        if {[sta::object_type $port] ne "Port"} {
          continue
        }
        set name [get_full_name $port]
        foreach side [dict get $parts sides] {
          set ends [find_timing_paths -$key $port -path_delay $side -group_path_count 100 -endpoint_path_count 100]
          if {$command eq "set_false_path"} {
            if {[llength $ends]} {
              lappend faults "$name has a timed $side path"
            }
            continue
          }
          if {![llength $ends]} {
            lappend faults "$name has no timed $side path"
            continue
          }
          foreach end $ends {
            if {$command eq "set_multicycle_path"} {
              set clock [$end target_clk]
              if {$clock eq "NULL"} {
                lappend faults "$name has a $side path with no clock"
                break
              }
              set cycles [expr {$side eq "max" ? $value
                : ([dict exists $setup_cycles $name] ? [dict get $setup_cycles $name] : 1) - 1 - $value}]
              set expected [expr {$cycles * [get_property $clock period]}]
              set edge [sta::time_sta_ui [$end target_clk_time]]
              if {abs($edge - $expected) > 0.01} {
                lappend faults [format "%s is captured at %.1f ps on its %s path, not at %.1f ps" $name $edge $side $expected]
                break
              }
            } elseif {$command eq "set_max_delay"} {
              set bound [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
              if {![$end is_path_delay] || abs($bound - $value) > 0.01} {
                lappend faults [format "%s is timed against %.1f ps" $name $bound]
                break
              }
            } else {
              lappend faults "$name has no check for $command in the read-back"
              break
            }
          }
        }
      }
    }
    if {[llength $faults]} {
      lappend lines "$title: [llength $faults] [expr {[llength $faults] == 1 ? "miss" : "misses"}], first where [lindex $faults 0]"
    }
  }
  return $lines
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
# instance of the block is linked against the LEF and every corner. Given the block's SDC of the
# views' mode, the wrapper is then timed with it and with the lines handed off for the views.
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
  write_wrapper $wrapper $block $master
  read_verilog $wrapper
  link_design read_back_wrapper
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
    fail_read_back "the wrapper did not link to $block"
  }
  set summary [format "%s: LEF macro with %d signal pins, %d Liberty corners %s" \
    $block [llength $lef_pins] [llength $corners] [join $corners {, }]]

  # path exceptions on the block's ports
  # The views are written without driving cells, and the chip brings its own.
  set sdc [setting READ_BACK_SDC -]
  set views_sdc [setting READ_BACK_VIEWS_SDC -]
  if {$sdc eq "-" && $views_sdc ne "-"} {
    fail_read_back "READ_BACK_VIEWS_SDC is read only with the block's own READ_BACK_SDC"
  }
  if {$sdc ne "-"} {
    set ::sdc_for_views 1
    set ::clock_tree_built 1
    lassign [read_block_sdc [existing $sdc]] exceptions between_clocks inside
    if {$views_sdc ne "-"} {
      read_sdc [existing $views_sdc]
    }
    set faults [port_exception_faults $exceptions]
    if {[llength $faults]} {
      fail_read_back "the wrapper's timing misses path exceptions of [file tail $sdc] on its ports: [join $faults {; }]"
    }
    append summary [format ", %d path exceptions on its ports of %s met %s, %d between clocks applied, %d on inner pins" \
      [llength $exceptions] [file tail $sdc] [expr {$views_sdc eq "-" ? "by the views alone" : "with [file tail $views_sdc]"}] \
      $between_clocks $inside]
  }
  puts "read back: PASS ($summary)"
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
