set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS OF THE ROUTED DESIGN
# The route stage's extraction serves every corner, so that the ECO depends on
# committed files alone.
read_spef [file rootname $design_input].spef
puts "eco: parasitics from [file rootname $design_input].spef"

# The constraints are read again on the extracted clock arrivals, because the
# port budgets count from the register whose arrival is nearest the mean. Read
# before the parasitics, they took one 30 ps earlier than sign-off's, and the
# pixel inputs' hold misses at FF did not show. Read after them, this session's
# worst function-mode hold ends at FF read up to 1.2 ps worse than sign-off's.
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# EDIT LIST
# The shift-mode ends and their slack come from the query before this stage
source $::env(LAYOUT_DESIGN)/eco.tcl
set hold_ends {}
set handle [open $::env(SHIFT_HOLD_ENDS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    lappend hold_ends $line
  } elseif {[string trim $line] ne ""} {
    error "eco: unreadable line in $::env(SHIFT_HOLD_ENDS): $line"
  }
}
close $handle

# Function-mode hold ends at FF come from this session's own constraints. An
# end in both lists keeps its lower slack.
set func_ends [find_timing_paths -path_delay min -corner ff -slack_max $func_hold_margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "eco: [llength $hold_ends] shift-mode and [llength $func_ends] function-mode hold ends below their margins at FF"
set worst [dict create]
foreach item $hold_ends {
  dict set worst [lindex $item 0] [lindex $item 1]
}
foreach end $func_ends {
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
set hold_ends {}
dict for {name slack} $worst {
  lappend hold_ends [list $name $slack]
}
set hold_buffer_pins [lmap item $hold_ends {lindex $item 0}]

proc report_eco_ends {pins} {
  puts [format "%-56s %9s %9s %9s" endpoint "ss setup" "ff hold" "tt hold"]
  foreach name $pins {
    set pin [get_pins $name]
    set row [list $name]
    foreach {corner delay} {ss max ff min tt min} {
      set path [find_timing_paths -to $pin -corner $corner -path_delay $delay]
      lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    puts [format "%-56s %9s %9s %9s" {*}$row]
  }
}

report_eco_ends $hold_buffer_pins
foreach corner {ss ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}

# HOLD BUFFERS
global_route -start_incremental
set block [ord::get_db_block]
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}

set touched_nets {}
set index 0
set skipped 0
foreach item $hold_ends {
  lassign $item name hold_slack
  if {[string first / $name] < 0} {
    puts "eco: port $name left alone, hold slack $hold_slack ps at FF"
    incr skipped
    continue
  }
  set pin [get_pins $name]
  set count [expr {max(1, int(ceil(($hold_target - $hold_slack) / double($hold_buffer_delay))))}]
  set setup_floor [expr {$count * $buffer_setup_cost + $setup_reserve}]
  set paths [find_timing_paths -to $pin -corner ss -path_delay max]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $setup_floor} {
    puts "eco: $name left alone, setup slack [get_property [lindex $paths 0] slack] ps at SS,\
      under $setup_floor ps for $count buffers"
    incr skipped
    continue
  }
  set iterm [$block findITerm $name]
  lappend touched_nets [$iterm getNet]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $hold_buffer_master -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend touched_nets [$iterm getNet]
    incr index
  }
}
puts "eco: $index hold buffers of $hold_buffer_master inserted at [expr {[llength $hold_ends] - $skipped}] ends, $skipped ends left alone"

# LEGALIZATION
# Only the new buffers may move. The rest stay where the router left them.
claim_fence_cells
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING OF THE TOUCHED NETS
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
detailed_route -output_drc $output_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "eco: $rerouted nets routed again after [elapsed $start]"
check_antennas -report_file $output_dir/antenna.rpt

# The database and DEF are written before the extraction, which drops the
# router's patches.
set failures [flow_checks $output_dir/check_setup.rpt]
save_stage $output_dir

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/$design_name.spef
read_spef $output_dir/$design_name.spef
report_eco_ends $hold_buffer_pins
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_cell_mix
puts "eco: [elapsed $start]"
if {$failures > 0} {
  error "eco: $failures flow check failures, see $output_dir/check_setup.rpt"
}
