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

# MACRO CLOCK PINS OFF
set macro_clocks [detach_macro_clocks]

# TRUNK
source $::env(LAYOUT_DESIGN)/clock.tcl

# LOCAL TREES
clock_tree_synthesis -clk_nets $clock_tap_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_tree_skew -apply_ndr root_only -no_gate_clones
puts "cts: trees built after [elapsed $start]"
estimate_parasitics -placement
report_branches $clock_branches

# BRANCH BALANCE
balance_branches $clock_branches $clock_balance_buffer $clock_balance_steps
puts "cts: branches balanced after [elapsed $start]"

# MACRO CLOCK PINS ON
attach_macro_clocks $macro_clocks $clock_macro_buffer $clock_macro_reach $clock_macro_lead

# CONSTRAINTS ON THE TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(LAYOUT_SDC)
set sdc_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]

claim_fence_cells
detailed_placement
estimate_parasitics -placement
report_clock_slack ss max
report_clock_slack ff min
report_clock_latency -digits 1

# REPAIR
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
# Hold waits for the routed and extracted layout (hold stage).
repair_timing -setup -setup_margin $tree_setup_margin
puts "cts: setup repaired after [elapsed $start]"

# LEGALIZATION
claim_fence_cells
detailed_placement
check_placement -verbose
global_connect
puts "cts: legal after [elapsed $start]"

# REPORTS
estimate_parasitics -placement
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
report_path_units ss 20
report_worst_paths ss 1
report_branches $clock_branches
report_clock_latency -digits 1
report_clock_skew -digits 1
report_cell_mix
report_design_area
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set failures [flow_checks $output_dir/check_setup.rpt]
save_stage $output_dir
puts "cts: [elapsed $start]"
if {$failures > 0} {
  error "cts: $failures flow check failures, see $output_dir/check_setup.rpt"
}
