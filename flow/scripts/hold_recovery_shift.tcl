set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
source $flow_dir/scripts/hold_recovery_lib.tcl
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)

set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
source $::env(LAYOUT_DESIGN)/hold_recovery.tcl
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(HOLD_RECOVERY_SPEF)
puts "hold_recovery_shift: parasitics from $::env(HOLD_RECOVERY_SPEF)"

set_mode shift
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_floors before $recovery_setup_floor $recovery_hold_floor

# CANDIDATES ON SHIFT-MODE PATHS
# Only candidates with a shift-mode path near a floor are tried, and those that
# drive a macro stay, as in the function-mode session. Each is taken
# out where every pin that it can move stays above its floors, with the earlier
# removals in place, so that the function-mode session removes a subset of
# these.
set candidates [hold_candidates $recovery_origins [tree_hold_buffers $::env(HOLD_RECOVERY_TREE_DEF)]]
set order {}
dict for {name item} $candidates {
  lappend order [list $name [lindex $item 1]]
}
set order [lsort -integer -index 1 [lsort -dictionary -index 0 $order]]

set tried 0
set needed {}
foreach item $order {
  set name [lindex $item 0]
  if {$recovery_keep_macro_drivers && [drives_macro $name]} {
    continue
  }
  set pins [removal_watch_pins $name]
  set before [pin_slacks $pins]
  set near 0
  foreach slacks $before {
    lassign $slacks setup hold
    if {$setup < $recovery_setup_floor + $recovery_shift_reach || $hold < $recovery_hold_floor + $recovery_shift_reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr tried
  begin_trial
  remove_buffers [get_cells $name]
  set miss [floor_miss $pins $before [pin_slacks $pins] $recovery_setup_floor $recovery_hold_floor \
    $recovery_estimate_allowance]
  if {[llength $miss] == 0} {
    end_trial -keep
    continue
  }
  lassign $miss pin delay slack floor
  lassign [worst_end_through $pin $delay] end end_slack
  end_trial -undo
  lappend needed [list $name [lindex [dict get $candidates $name] 0] $delay $end $end_slack $floor]
}
puts "hold_recovery_shift: [dict size $candidates] candidates, $tried near a shift-mode floor,\
  [llength $needed] needed in shift mode after [elapsed $start]"

set handle [open $::env(HOLD_RECOVERY_SHIFT_KEPT) w]
foreach item $needed {
  puts $handle $item
  puts "hold_recovery_shift: kept [join $item { }]"
}
close $handle
