# Worst setup and hold path of each path group, one line each
proc write_slack_summary {file} {
  set summary [open $file w]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
      puts $summary [format "%s %-10s %8.1f ps  %s -> %s" $side $clock_name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $summary
}

# Stops the flow at an untimed output or register input, listing them in the file.
# Endpoints that match one of the allowed patterns are let through.
proc require_constrained_endpoints {file {allowed {}}} {
  check_setup -unconstrained_endpoints -verbose > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string match "Warning:*" $endpoint]} {
      continue
    }
    if {![llength [lmap pattern $allowed {expr {[string match $pattern $endpoint] ? 1 : [continue]}}]]} {
      error "unconstrained endpoint $endpoint, listed in $file"
    }
  }
}
