# Setup slack at SS, or hold slack at FF, of the worst ends of each clock, read
# with one parasitics file on a layout and its constraints. Each file is read in
# a session of its own, so that no net keeps values of another.
set flow_dir [file normalize [file dirname [info script]]/../flow]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set design_input $::env(CORRELATION_DESIGN)
set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
set_propagated_clock [all_clocks]

if {$::env(CORRELATION_CHECK) eq "setup"} {
  set corner ss
  set delay max
} else {
  set corner ff
  set delay min
}
read_spef -corner $corner $::env(CORRELATION_SPEF)
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ENDS
# The worst ends of each clock in this reading, and every end that another
# reading named, so that each file gives a slack for the union.
set count $::env(CORRELATION_COUNT)
set names {}
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_group [get_name $clock] -corner $corner -path_delay $delay \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
}
if {[info exists ::env(CORRELATION_ENDS)] && [file exists $::env(CORRELATION_ENDS)]} {
  set handle [open $::env(CORRELATION_ENDS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 1} {
      lappend names [lindex $line 0]
    }
  }
  close $handle
}

set handle [open $::env(CORRELATION_OUTPUT) w]
foreach name [lsort -unique $names] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  set path [find_timing_paths -to $pin -corner $corner -path_delay $delay]
  if {[llength $path] == 0} {
    continue
  }
  set path [lindex $path 0]
  puts $handle [format "%s %s %.2f %.2f" $name [get_name [get_property $path endpoint_clock]] \
    [get_property $path slack] [path_wire_delay $path]]
}
close $handle
puts "correlation: [llength [lsort -unique $names]] ends written to $::env(CORRELATION_OUTPUT)"
