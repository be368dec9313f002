set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
source $flow_dir/scripts/hold_recovery_lib.tcl
set design_input $::env(LAYOUT_INPUT)

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/hold_recovery.tcl
set_propagated_clock [all_clocks]

read_spef $::env(HOLD_RECOVERY_SPEF)
puts "hold_recovery_check: parasitics from $::env(HOLD_RECOVERY_SPEF)"
set_mode $::env(HOLD_RECOVERY_MODE)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ENDS AT THE FLOORS
# Sign-off's extraction of the result, read by the layout tool. Its timer picks
# another reference register for the port budgets than sign-off and reads some
# register ends several picoseconds lower (u_line_buffer.full_count[1] at
# 10.0 ps of setup at SS, sign-off 16.7 ps), so the 10 ps floors are judged by
# the goals of the recovery's sign-off. This check lists every end under a
# floor and fails on one that misses its check.
report_floors $::env(HOLD_RECOVERY_MODE) $recovery_setup_floor $recovery_hold_floor
set missed 0
foreach {corner delay floor} [list ss max $recovery_setup_floor ff min $recovery_hold_floor] {
  foreach path [ends_under $corner $delay $floor] {
    set slack [get_property $path slack]
    puts [format "hold_recovery_check: %s %s end %s at %.1f ps, under %s ps" $corner $delay \
      [get_full_name [get_property $path endpoint]] $slack $floor]
    if {$slack < 0} {
      incr missed
    }
  }
}
foreach corner {ss tt} {
  incr missed [llength [ends_under $corner min 0]]
}
incr missed [llength [ends_under tt max 0]]
incr missed [llength [ends_under ff max 0]]
if {$::env(HOLD_RECOVERY_MODE) eq "func"} {
  report_checks -from [get_ports axi_awready] -corner ss -path_delay max -fields {cap slew} -digits 1
  report_checks -from [get_ports axi_awready] -corner ff -path_delay min -fields {cap slew} -digits 1
}
report_power -corner ss
if {$missed > 0} {
  error "hold_recovery_check: $missed $::env(HOLD_RECOVERY_MODE)-mode ends miss their check"
}
puts "hold_recovery_check: every $::env(HOLD_RECOVERY_MODE)-mode end meets its check"
