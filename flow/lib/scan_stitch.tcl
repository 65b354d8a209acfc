# Scan chain stitching by location, after a first global placement.
# Needs scan_chains, a list of clock ports with their chain numbers such as
# {{core_clk {0 1 2 3}} {port_clk {4}}}, with row_height and max_chain_length, from the level's settings.
set block [ord::get_db_block]

# The clock port behind a clock net, through clock gates, buffers and inverters.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
}

# flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_of $clock $inst
}

# A synchronizer's first stage is always followed by its own second stage, so that it feeds
# that one flop alone and no chain ends on it.
proc second_stage {inst} {
  set name [$inst getName]
  if {![regsub {\.stage1(\[\d+\])?\$} $name {.q\1$} partner]} {
    return ""
  }
  return [[ord::get_db_block] findInst $partner]
}

foreach entry $scan_chains {
  lassign $entry clock chains
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flops on $clock"
  }

  # units in serpentine order over bands of two rows
  set paired {}
  set units {}
  foreach inst [dict get $flops_of $clock] {
    set partner [second_stage $inst]
    if {$partner ne "" && $partner ne "NULL"} {
      dict set paired [$partner getName] 1
    }
  }
  foreach inst [dict get $flops_of $clock] {
    if {[dict exists $paired [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / (2 * $row_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [list $inst]
    set partner [second_stage $inst]
    if {$partner ne "" && $partner ne "NULL"} {
      lappend members $partner
    }
    lappend units [list $band $key $members [[[$inst findITerm CLK] getNet] getName]]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]

  # With scan_by_clock_net set, the flops of one clock net (a gate's output) follow each other, and
  # the nets go in the order of their first flops, so that few hops cross between gated branches.
  if {[info exists scan_by_clock_net] && $scan_by_clock_net} {
    set rank {}
    foreach unit $units {
      if {![dict exists $rank [lindex $unit 3]]} {
        dict set rank [lindex $unit 3] [dict size $rank]
      }
    }
    set ranked [lsort -integer -index 0 [lmap unit $units {list [dict get $rank [lindex $unit 3]] {*}$unit}]]
    set units [lmap unit $ranked {lrange $unit 1 end}]
  }

  # equal shares, cut only between units
  set total [llength [dict get $flops_of $clock]]
  set share [expr {int(ceil(double($total) / [llength $chains]))}]
  if {$share > $max_chain_length} {
    error "scan stitch: $total flops on $clock need more than [llength $chains] chains"
  }
  set position 0
  foreach chain $chains {
    set members {}
    while {$position < [llength $units] && ([llength $members] < $share || $chain == [lindex $chains end])} {
      lappend members {*}[lindex $units $position 2]
      incr position
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties each scan output low; the tie cell goes and the chain's last flop drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
          odb::dbNet_destroy $tied
          break
        }
      }
    }
    $scan_out connect $previous
    puts "scan chain $chain: $clock, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
