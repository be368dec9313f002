set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)

source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/floorplan.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

save_stage $::env(LAYOUT_OUTPUT)
puts "floorplan: [elapsed $start]"
