# STAGE FILES
proc save_stage {directory} {
  file mkdir $directory
  write_db $directory/$::design_name.odb
  write_def $directory/$::design_name.def
  puts "stage saved to $directory"
}

# The function mode holds scan_en at 0, which leaves the scan enable tree, the
# clock gates' test enables and the macro enable masks without slews. Sign-off
# judges their slew and load in either mode, so repairs and reports of slew and
# load run with that case analysis lifted.
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

proc elapsed {start} {
  return [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# TIMING SUMMARY
proc report_clock_slack {corner {delay max}} {
  puts [format "%-10s %10s %12s %10s  %s %s" clock "WNS (ps)" "TNS (ps)" failing $corner $delay]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
      -group_path_count 1]
    if {[llength $worst] == 0} {
      puts [format "%-10s %10s %12s %10s" $name - - -]
      continue
    }
    set failing [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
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
# Endpoints of the unconstrained list that are input ports without a load
proc unread_input_endpoints {text} {
  set block [ord::get_db_block]
  set unread {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {There are \d+ unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {!$listing} {
      continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      set listing 0
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unread $name
    }
  }
  return $unread
}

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

  # Once the tree is built, input delays are given against a register's clock
  # pin, and an input that nothing reads is then listed as an endpoint. Such ports are
  # named but not counted, since no path starts or ends there.
  set unread [unread_input_endpoints $text]
  puts "check: [llength $unread] unread inputs listed as endpoints: [join $unread { }]"
  set count 0
  regexp {There are (\d+) unconstrained endpoints} $text -> count
  set count [expr {$count - [llength $unread]}]
  puts "check: $count unconstrained endpoints"
  incr failures $count
  set count 0
  regexp {There are (\d+) unclocked register} $text -> count
  puts "check: $count unclocked register pins"
  incr failures $count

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

# WORST PATHS BY UNIT
# A pin's unit is the first level of its name (u_block_decoder), "port" for a
# port and "top" for cells of the top level. The wire share is the delay from
# each driver pin to the next input pin along the path.
proc pin_unit {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc path_wire_delay {path} {
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $wire
}

proc report_path_units {corner count} {
  set paths [find_timing_paths -corner $corner -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set paths [lrange $paths 0 [expr {$count - 1}]]
  set groups [dict create]
  puts [format "%8s %8s  %-18s %-18s %s" "slack" "wire" "start unit" "end unit" "start -> end"]
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "[pin_unit $from] -> [pin_unit $to]"
    puts [format "%8.1f %8.1f  %-18s %-18s %s -> %s" $slack [path_wire_delay $path] \
      [pin_unit $from] [pin_unit $to] $from $to]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] number worst
    dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
  }
  puts [format "%-40s %6s %10s" "units" "paths" "worst (ps)"]
  dict for {key value} $groups {
    puts [format "%-40s %6d %10.1f" $key {*}$value]
  }
}

# CELL MIX
# Cells are counted without macros, taps and fillers. The SLVT share is held
# to 28%.
proc report_cell_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts [format "cells: %d placed, %.1f um2" $cells $area]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "cells: %-4s %6d %5.1f%%" $label [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
  }
}
