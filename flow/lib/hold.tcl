# HOLD ENDS
# Every end under the target at any corner, with its lowest slack and the
# corner that gives it
proc hold_ends_below {target} {
  set ends [dict create]
  foreach corner {ff tt ss} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $corner]
      }
    }
  }
  return $ends
}

# Ends and their slack at each corner, for the logs
proc report_hold_ends {pins} {
  puts [format "%-64s %9s %9s %9s %9s" endpoint "ss setup" "ff hold" "tt hold" "ss hold"]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports $name]
    }
    set row [list $name]
    foreach {corner delay} {ss max ff min tt min ss min} {
      set path [find_timing_paths -to $pin -corner $corner -path_delay $delay]
      lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
    puts [format "%-64s %9s %9s %9s %9s" {*}$row]
  }
}
