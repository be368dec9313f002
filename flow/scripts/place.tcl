set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

source $::env(LAYOUT_DESIGN)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $placement_density
puts "place: first placement done after [elapsed $start]"

# SCAN CHAINS
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]} $scan_latch $scan_band
buffer_scan_enable scan_en $scan_enable_buffer $scan_enable_group $scan_band
buffer_ports -inputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $placement_density
puts "place: timing-driven placement done after [elapsed $start]"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
claim_fence_cells
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: legal after [elapsed $start]"

# REPORTS
estimate_parasitics -placement
report_clock_slack ss
report_worst_paths ss 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION ESTIMATE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $output_dir/congestion.rpt
report_congestion_summary $output_dir/congestion.rpt
puts "place: global route done after [elapsed $start]"

# FLOW CHECKS
set failures [flow_checks $output_dir/check_setup.rpt]

save_stage $output_dir
puts "place: [elapsed $start]"
if {$failures > 0} {
  error "place: $failures flow check failures, see $output_dir/check_setup.rpt"
}
