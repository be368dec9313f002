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

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on a route that leaves edges with
# no free track. Timing is then repaired on the global routes' layers and the
# moved cells are routed again.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
report_congestion_summary $output_dir/congestion.rpt
puts "route: global route done after [elapsed $start]"

estimate_parasitics -global_routing
report_clock_slack ss max
report_clock_slack ff min
report_branches [core_branches]
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $tree_setup_margin
claim_fence_cells
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
report_congestion_summary $output_dir/congestion.rpt
puts "route: repaired on global routes after [elapsed $start]"

estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
report_path_units ss 10
report_branches [core_branches]
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
check_antennas -report_file $output_dir/antenna.rpt
save_stage $output_dir/global

if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "route: [elapsed $start]"
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $output_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "route: detailed route done after [elapsed $start]"
check_antennas -report_file $output_dir/antenna.rpt

# The database and DEF are written before the extraction, which drops the
# router's patches.
set failures [flow_checks $output_dir/check_setup.rpt]
save_stage $output_dir

# REPORTS
# The timer reads the extraction back from a SPEF.
extract_parasitics {*}$extraction_options
write_spef $output_dir/$design_name.spef
read_spef $output_dir/$design_name.spef
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
report_path_units ss 10
report_branches [core_branches]
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "route: [elapsed $start]"
if {$failures > 0} {
  error "route: $failures flow check failures, see $output_dir/check_setup.rpt"
}
