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

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run through.
# Decaps are left out because they would be placed under finished wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
puts "finish: fill placed after [elapsed $start]"

# The database and DEF are written before the extraction, which drops the
# router's patches.
save_stage $output_dir
write_verilog $output_dir/$design_name.v

# PARASITICS
# The timer reads the extraction back from the SPEF.
extract_parasitics {*}$extraction_options
write_spef $output_dir/$design_name.spef
read_spef $output_dir/$design_name.spef

# The constraints are read again on the extracted clock arrivals, as sign-off
# reads them, because the port budgets count from the register whose arrival
# is nearest the mean.
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
report_clock_latency -digits 1
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_cell_mix
report_design_area
puts "finish: [elapsed $start]"
