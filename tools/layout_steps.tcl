# laypnr's own commands, one proc for each step that the layout scripts call by name

# extraction rules
proc extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# extraction for timing
proc timing_extraction {} {
  extract_parasitics -for_timing
}

# extraction past connection faults
proc extraction_despite_faults {} {
  extract_parasitics -allow_connection_faults
}

# crosstalk cures off
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}

# clock trees under a skew bound
proc clock_tree_with_skew_bound {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# timing repair without cell moves
proc timing_repair_in_place {args} {
  repair_timing {*}$args -skip_cell_moves
}

# routed timing repair
# Without a round count the repair runs its default rounds and adds extra ones where a miss is
# closing.
proc routed_timing_repair {setup_margin hold_margin {rounds {}}} {
  if {$rounds eq ""} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds
  } else {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -setup_margin $setup_margin
  }
}

# routability, 1 when clean
proc routability_check {report_file} {
  return [check_routability -report_file $report_file]
}

# router's check of the layout
proc router_check {report_file} {
  detailed_route -check_only -output_drc $report_file
}

# wiring fault count
proc wiring_check {} {
  return [check_wiring -verbose]
}

# merged GDS
proc write_merged_gds {technology cell_layouts empty_cells file} {
  write_gds -tech $technology -cells $cell_layouts -allow_empty $empty_cells $file
}

# shapes of a routed wire
# Each is {layer xMin yMin xMax yMax} or {via x y}, as drawn: path ends carry their extensions and
# patches are included. OpenROAD's own path iterator leaves the patches out.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $iterator -delete
  $shape -delete
  return $shapes
}
