set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set design_input $::env(LAYOUT_INPUT)

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/vt_swap.tcl
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(VT_SWAP_SPEF)
puts "vt_swap_shift: parasitics from $::env(VT_SWAP_SPEF)"

# Constraints again on the extracted arrivals
set_mode shift
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# SHIFT-MODE ENDS
# The swap is timed in function mode. Its shift-mode ends must stand at the
# same floors, setup at SS and hold at FF, and none of them started under one.
set under 0
foreach {corner delay floor} [list ss max $swap_setup_floor ff min $swap_hold_floor] {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts [format "vt_swap_shift: worst %s %s slack %.1f ps at %s" $corner $delay \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  set paths [find_timing_paths -corner $corner -path_delay $delay -slack_max $floor \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "vt_swap_shift: %s %s end %s at %.1f ps, under %s ps" $corner $delay \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $floor]
  }
  incr under [llength $paths]
}
if {$under > 0} {
  error "vt_swap_shift: $under shift-mode ends under their floor"
}
puts "vt_swap_shift: every shift-mode end at its floor or above"
