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
source $::env(LAYOUT_DESIGN)/hold.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS OF THE ROUTED DESIGN
read_spef $::env(HOLD_SPEF)
puts "hold: parasitics from $::env(HOLD_SPEF)"

# The constraints of this session's mode are read again on the extracted clock
# arrivals, because the port budgets count from the register whose arrival is
# nearest the mean.
set mode $::env(HOLD_MODE)
set_mode $mode
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
set hold_ends [hold_ends_below $routed_hold_margin]
puts "hold: [dict size $hold_ends] $mode-mode ends below $routed_hold_margin ps before the repair"

# REPAIR
# The router's own repair, in rounds of repair, detailed routing and
# extraction (tools/hooks/routed_repair.tcl)
source $::env(ROUTED_REPAIR_HOOK)
puts "hold: $mode mode repaired after [elapsed $start]"
check_placement -verbose
global_connect
check_antennas -report_file $output_dir/antenna.rpt

# The database and DEF are written before the extraction, which drops the
# router's patches.
set failures [flow_checks $output_dir/check_setup.rpt]
save_stage $output_dir

# REPORTS
extract_parasitics {*}$extraction_options
write_spef $output_dir/$design_name.spef
read_spef $output_dir/$design_name.spef
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
set hold_ends [hold_ends_below $routed_hold_margin]
puts "hold: [dict size $hold_ends] $mode-mode ends below $routed_hold_margin ps after the repair"
report_hold_ends [dict keys $hold_ends]
report_path_units ss 10
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_cell_mix
puts "hold: [elapsed $start]"
if {$failures > 0} {
  error "hold: $failures flow check failures, see $output_dir/check_setup.rpt"
}
