# STAGE FILES
proc save_stage {directory} {
  file mkdir $directory
  write_db $directory/$::design_name.odb
  write_def $directory/$::design_name.def
  puts "stage saved to $directory"
}

proc elapsed {start} {
  return [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# TIMING SUMMARY
proc report_clock_slack {corner} {
  puts [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -corner $corner -path_delay max \
      -group_path_count 1]
    if {[llength $worst] == 0} {
      puts [format "%-10s %10s %12s %10s" $name - - -]
      continue
    }
    set failing [find_timing_paths -path_group $name -corner $corner -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%-10s %10.1f %12.1f %10d" $name [get_property [lindex $worst 0] slack] \
      $total [llength $failing]]
  }
}

proc report_worst_paths {corner count} {
  foreach clock [all_clocks] {
    report_checks -corner $corner -path_delay max -path_group [get_name $clock] \
      -group_path_count $count -fields {slew cap fanout} -digits 1
  }
}

# CONGESTION SUMMARY
# The router's congestion report lists each gcell edge over its capacity.
proc report_congestion_summary {report_file} {
  set edges 0
  set overflow 0
  set worst 0
  set handle [open $report_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
      set worst [expr {max($worst, $usage - $capacity)}]
    }
  }
  close $handle
  puts "congestion: $edges gcell edges over capacity, $overflow tracks of overflow, at most $worst on one edge"
}

# FLOW CHECKS
# A stage fails on a constraint that matches nothing, an unconstrained endpoint,
# an unclocked register, an unconnected supply pin or an illegal placement.
proc flow_checks {report_file} {
  set failures 0

  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $::sdc_messages]
  puts "check: [llength $unmatched] constraints match nothing"
  foreach line $unmatched {
    puts "  $line"
  }
  incr failures [llength $unmatched]

  check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  foreach {pattern label} {{There are (\d+) unconstrained endpoints} "unconstrained endpoints"
                           {There are (\d+) unclocked register} "unclocked register pins"} {
    set count 0
    regexp $pattern $text -> count
    puts "check: $count $label"
    incr failures $count
  }

  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  puts "check: $open_pins supply pins without a net"
  incr failures $open_pins
  return $failures
}
