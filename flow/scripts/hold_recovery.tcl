set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
source $flow_dir/scripts/hold_recovery_lib.tcl
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/hold_recovery.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Sign-off's extraction of the start layout. A removed buffer's two nets are
# joined into one, which the layout tool estimates from the placement until
# the router has routed it.
read_spef $::env(HOLD_RECOVERY_SPEF)
puts "hold_recovery: parasitics from $::env(HOLD_RECOVERY_SPEF)"

set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
save_snapshot start
puts "hold_recovery: [placed_cell_count] placed standard cells before"
report_floors before $recovery_setup_floor $recovery_hold_floor

# The ends reached from axi_awready, before
proc report_awready {label} {
  set paths [find_timing_paths -from [get_ports axi_awready] -corner ss -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  puts [format "hold_recovery: %s, %d ends from axi_awready, worst setup at SS %.1f ps at %s" $label \
    [llength $paths] [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  set paths [find_timing_paths -from [get_ports axi_awready] -corner ff -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  puts [format "hold_recovery: %s, worst hold at FF from axi_awready %.1f ps at %s" $label \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
report_awready before
report_checks -from [get_ports axi_awready] -corner ss -path_delay max -fields {cap slew} -digits 1

# FLOORS OF THE ENDS
# An end that starts under a floor keeps its own slack as its floor.
set end_floors [dict create]
foreach {corner delay floor} [list ss max $recovery_setup_floor ff min $recovery_hold_floor] {
  foreach path [ends_under $corner $delay $floor] {
    dict set end_floors "$delay [get_full_name [get_property $path endpoint]]" [get_property $path slack]
  }
}
puts "hold_recovery: [dict size $end_floors] ends start under their floor"

# CANDIDATES
# Leaves of the chains go first, so that each chain is shortened from its far
# end, and within a step the buffers on the paths with the least setup slack.
set tree_names [tree_hold_buffers $::env(HOLD_RECOVERY_TREE_DEF)]
set candidates [hold_candidates $recovery_origins $tree_names]
set tree_count 0
dict for {name value} $tree_names {
  if {[$block findInst $name] ne "NULL"} {
    incr tree_count
  }
}
puts "hold_recovery: $tree_count hold buffers of the tree stage are not candidates"

set shift_kept [dict create]
set handle [open $::env(HOLD_RECOVERY_SHIFT_KEPT)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 6} {
    dict set shift_kept [lindex $line 0] [lrange $line 2 end]
  } elseif {[string trim $line] ne ""} {
    error "hold_recovery: unreadable line in $::env(HOLD_RECOVERY_SHIFT_KEPT): $line"
  }
}
close $handle

set order {}
dict for {name item} $candidates {
  set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max]
  lappend order [list $name [lindex $item 1] $slack]
}
set order [lsort -integer -index 1 [lsort -real -index 2 [lsort -dictionary -index 0 $order]]]

set counts [dict create]
foreach origin $recovery_origins {
  foreach key {candidates removed shift macro setup hold limits fanout} {
    dict set counts "$origin $key" 0
  }
}
dict for {name item} $candidates {
  dict incr counts "[lindex $item 0] candidates"
}
puts "hold_recovery: candidates [join [lmap origin $recovery_origins {format "%s %d" $origin [dict get $counts "$origin candidates"]}] {, }]"

# REMOVAL
set removed {}
set drivers {}
set kept_log [open $output_dir/kept.txt w]
set tried 0
foreach item $order {
  set name [lindex $item 0]
  set origin [lindex [dict get $candidates $name] 0]
  incr tried
  if {[dict exists $shift_kept $name]} {
    dict incr counts "$origin shift"
    puts $kept_log "$name $origin shift [dict get $shift_kept $name]"
    continue
  }
  if {$recovery_keep_macro_drivers && [drives_macro $name]} {
    dict incr counts "$origin macro"
    puts $kept_log "$name $origin macro [lmap load [buffer_loads $name] {get_full_name $load}]"
    continue
  }
  set pins [removal_watch_pins $name]
  set driver [removal_driver $name]
  set fanout_before [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
  set before [pin_slacks $pins]
  begin_trial
  remove_buffers [get_cells $name]
  set reason {}
  set miss [floor_miss $pins $before [pin_slacks $pins] $recovery_setup_floor $recovery_hold_floor \
    $recovery_estimate_allowance]
  if {[llength $miss]} {
    lassign $miss pin delay slack floor
    set reason [list [expr {$delay eq "max" ? "setup" : "hold"}] {*}[worst_end_through $pin $delay] $floor]
  } else {
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
    if {$fanout > $recovery_max_fanout && $fanout > $fanout_before} {
      set reason [list fanout [get_full_name $driver] $fanout $recovery_max_fanout]
    } else {
      set violations [limit_violations]
      if {[llength $violations]} {
        set reason [list limits [string trim [lindex $violations 0]]]
      }
    }
  }
  if {[llength $reason] == 0} {
    end_trial -keep
    lappend removed $name
    lappend drivers [get_full_name $driver]
    dict incr counts "$origin removed"
  } else {
    end_trial -undo
    dict incr counts "$origin [lindex $reason 0]"
    puts $kept_log "$name $origin $reason"
  }
  if {$tried % 200 == 0} {
    puts "hold_recovery: $tried tried, [llength $removed] removed after [elapsed $start]"
  }
}
close $kept_log
foreach origin $recovery_origins {
  set row {}
  foreach key {candidates removed shift macro setup hold limits fanout} {
    lappend row "$key [dict get $counts "$origin $key"]"
  }
  puts "hold_recovery: $origin [join $row {, }]"
}
puts "hold_recovery: [llength $removed] of [dict size $candidates] candidates removed after [elapsed $start]"

# CHECK OF EVERY END
# Each removal was judged on the pins it can move. Every end is read again,
# and one under its floor fails the stage.
proc violating_ends {corner delay floor} {
  set violating {}
  foreach path [ends_under $corner $delay $floor] {
    set name [get_full_name [get_property $path endpoint]]
    set limit $floor
    if {[dict exists $::end_floors "$delay $name"]} {
      set limit [expr {min($floor, [dict get $::end_floors "$delay $name"])}]
    }
    if {[get_property $path slack] < $limit} {
      lappend violating "$corner $delay $name [format %.1f [get_property $path slack]] under $limit"
    }
  }
  return $violating
}
set remaining [concat [violating_ends ss max $recovery_setup_floor] [violating_ends ff min $recovery_hold_floor]]
foreach line $remaining {
  puts "hold_recovery: end $line"
}
report_floors estimate $recovery_setup_floor $recovery_hold_floor
report_awready estimate

# EDIT
# The removals are made again on the start database inside an incremental
# global route, so that the router follows every joined net.
restore_snapshot start
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $removed {
  remove_buffers [get_cells $name]
}

# A driver that was removed later took its loads to its own driver, which is
# listed after it.
set touched {}
foreach driver $drivers {
  if {[string first / $driver] < 0} {
    set net [$block findNet $driver]
  } else {
    set iterm [$block findITerm $driver]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
  }
  lappend touched $net
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
detailed_route -output_drc $output_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "hold_recovery: [llength $touched] nets routed again after [elapsed $start]"
check_antennas -report_file $output_dir/antenna.rpt

# FILL
filler_placement -prefix $recovery_fill_prefix $filler_masters
global_connect
check_placement -verbose
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match $recovery_fill_prefix* [$inst getName]]} {
    incr fill_count
  }
}
puts "hold_recovery: $fill_count fillers placed in the freed sites"

set handle [open $output_dir/removed.txt w]
foreach name $removed {
  puts $handle "$name [lindex [dict get $candidates $name] 0]"
}
close $handle
set handle [open $output_dir/counts.txt w]
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_added $fill_count"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "fill_prefix $recovery_fill_prefix"
close $handle

# The database and DEF are written before the extraction, which drops the
# router's patches.
set failures [flow_checks $output_dir/check_setup.rpt]
save_stage $output_dir
write_verilog $output_dir/$design_name.v

# RESULT
# The flow's own extraction of the result, for the clock report and the
# stage's own reading of its ends
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/$design_name.spef
read_spef $output_dir/$design_name.spef
puts "hold_recovery: [placed_cell_count] placed standard cells after"
report_floors after $recovery_setup_floor $recovery_hold_floor
report_awready after
report_checks -from [get_ports axi_awready] -corner ss -path_delay max -fields {cap slew} -digits 1
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_power -corner ss
report_cell_mix
puts "hold_recovery: [elapsed $start]"
if {$failures > 0 || [llength $remaining] > 0} {
  error "hold_recovery: $failures flow check failures, [llength $remaining] ends under their floor"
}
