set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set design_input $::env(LAYOUT_INPUT)
set output_file $::env(SHIFT_HOLD_OUTPUT)

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/eco.tcl
set_propagated_clock [all_clocks]

# PARASITICS
read_spef [file rootname $design_input].spef
puts "shift hold: parasitics from [file rootname $design_input].spef"

# Constraints again on the extracted arrivals, as in the ECO session
set_mode shift
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# HOLD ENDS AT FF
set ends [find_timing_paths -path_delay min -corner ff -slack_max $shift_hold_margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set handle [open $output_file w]
foreach end $ends {
  puts $handle [format "%s %.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $handle
puts "shift hold: [llength $ends] ends below $shift_hold_margin ps at FF, written to $output_file"
