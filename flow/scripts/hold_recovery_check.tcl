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
# Sign-off's extraction of the result. Every end must stand at the floors: the
# only ends of release 1.1 under one were those of axi_awready, which the
# recovery lifts.
report_floors $::env(HOLD_RECOVERY_MODE) $recovery_setup_floor $recovery_hold_floor
set under 0
foreach {corner delay floor} [list ss max $recovery_setup_floor ff min $recovery_hold_floor] {
  foreach path [ends_under $corner $delay $floor] {
    puts [format "hold_recovery_check: %s %s end %s at %.1f ps, under %s ps" $corner $delay \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $floor]
    incr under
  }
}
if {$under > 0} {
  error "hold_recovery_check: $under $::env(HOLD_RECOVERY_MODE)-mode ends under their floor"
}
report_power -corner ss
puts "hold_recovery_check: every $::env(HOLD_RECOVERY_MODE)-mode end at its floor or above"
