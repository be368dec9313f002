# CANDIDATES
# The tree stage's hold repair names its buffers as the route stage's does, so
# the route stage's are those that the tree's DEF does not hold. The hold ECO
# names its own.
proc tree_hold_buffers {def_file} {
  set names [dict create]
  set handle [open $def_file]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

proc hold_buffer_origin {name tree_names} {
  if {[regexp {^eco_hold_\d+$} $name]} {
    return eco
  }
  if {[regexp {^hold\d+$} $name]} {
    return [expr {[dict exists $tree_names $name] ? "tree" : "route"}]
  }
  return ""
}

# Every hold buffer of the given origins, with its origin and its distance
# from the far end of its chain (0 where no candidate follows it)
proc hold_candidates {origins tree_names} {
  set candidates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set origin [hold_buffer_origin $name $tree_names]
    if {$origin ni $origins || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    dict set candidates $name [list $origin 0]
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name item} $candidates {
      set depth 0
      foreach load [buffer_loads $name] {
        set next [get_name [get_cells -of_objects $load]]
        if {[dict exists $candidates $next]} {
          set depth [expr {max($depth, [lindex [dict get $candidates $next] 1] + 1)}]
        }
      }
      if {$depth != [lindex $item 1]} {
        dict set candidates $name [list [lindex $item 0] $depth]
        set changed 1
      }
    }
  }
  return $candidates
}

proc drives_macro {name} {
  foreach load [buffer_loads $name] {
    set cell [get_cells -quiet -of_objects $load]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Standard cells without taps and fillers
proc placed_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc buffer_loads {name} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
  return [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
}

# PINS THAT A REMOVAL CAN MOVE
# The driver of the buffer's input takes its loads back, so its own output, the
# loads of both nets and the outputs of the loads' cells, whose slews merge,
# carry every end that the removal can move.
proc removal_watch_pins {name} {
  set cell [get_cells $name]
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set pins [concat [get_pins -quiet -of_objects $input_net -filter "direction==output"] \
    [get_ports -quiet -of_objects $input_net -filter "direction==input"]]
  foreach net [list $input_net $output_net] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load_cell [get_cells -of_objects $load]
      if {[get_name $load_cell] eq $name} {
        continue
      }
      lappend pins $load {*}[get_pins -of_objects $load_cell -filter "direction==output"]
    }
    lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction==output"]
  }
  return $pins
}

# The pin that drives the buffer's input, a cell output or an input port
proc removal_driver {name} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==input"]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0} {
    set driver [get_ports -of_objects $net -filter "direction==input"]
  }
  return $driver
}

proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# A pin that a removal moves must end at its floor plus the estimate's
# allowance, or gain at least that allowance where it started under it. A pin
# that moves by less than a hundredth of a picosecond is not counted as moved.
# Returns the first pin that fails, with the kind of check.
proc floor_miss {pins before after setup_floor hold_floor allowance} {
  foreach pin $pins old $before new $after {
    foreach delay {max min} floor [list $setup_floor $hold_floor] old_slack $old new_slack $new {
      if {$new_slack >= $floor + $allowance || abs($new_slack - $old_slack) < 0.01 \
          || $new_slack >= $old_slack + $allowance} {
        continue
      }
      return [list $pin $delay $new_slack [expr {min($floor + $allowance, $old_slack + $allowance)}]]
    }
  }
  return {}
}

# The end and slack of the worst path through a pin
proc worst_end_through {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
}

# Pins over the library's slew and capacitance limits
proc limit_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line -inline {^.*\(VIOLATED\).*$} $text]
}

# Worst slack, and the ends by slack up to 50 ps above the floor
proc report_floors {label setup_floor hold_floor} {
  foreach {corner delay floor} [list ss max $setup_floor ff min $hold_floor] {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    puts [format "%-10s worst %s %s slack %.1f ps at %s" $label $corner $delay \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    set bins [dict create]
    foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max [expr {$floor + 50}] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set above [expr {[get_property $path slack] - $floor}]
      foreach top {0 5 10 20 50} {
        if {$above < $top} {
          dict incr bins $top
          break
        }
      }
    }
    set counts [lmap top {0 5 10 20 50} {expr {[dict exists $bins $top] ? [dict get $bins $top] : 0}}]
    puts [format "%-10s %s %s ends under the floor %d, 0-5 ps above %d, 5-10 %d, 10-20 %d, 20-50 %d" \
      $label $corner $delay {*}$counts]
  }
}

proc ends_under {corner delay floor} {
  return [find_timing_paths -corner $corner -path_delay $delay -slack_max $floor \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}
