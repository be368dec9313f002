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
source $::env(LAYOUT_DESIGN)/vt_swap.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The hold stage's extraction of the routed layout. A swap changes no wire, so
# it holds for every step of the stage.
read_spef $::env(VT_SWAP_SPEF)
puts "vt_swap: parasitics from $::env(VT_SWAP_SPEF)"

# Constraints again on the extracted arrivals, as in the hold stage
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# CELL GROUPS
set block [ord::get_db_block]
proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc cell_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    return fill
  }
  if {[dict exists $::clock_cells $name]} {
    return clock
  }
  foreach pattern $::swap_kept_patterns {
    if {[string match $pattern $name]} {
      return [expr {[string match scan_lockup_* $name] ? "lockup" : "synchronizer"}]
    }
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_name [get_cells -of_objects $pin]] 1
  }
}

proc report_vt_groups {label} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set group [cell_group $inst]
    if {$group in {fill macro}} {
      continue
    }
    dict incr counts "$group [cell_vt [[$inst getMaster] getName]]"
  }
  puts [format "%-10s %-14s %7s %7s %7s" $label group SLVT LVT RVT]
  foreach group {logic register clock synchronizer lockup} {
    set row {}
    foreach vt {SL L R} {
      lappend row [expr {[dict exists $counts "$group $vt"] ? [dict get $counts "$group $vt"] : 0}]
    }
    puts [format "%-10s %-14s %7d %7d %7d" $label $group {*}$row]
  }
}

# Worst slack, and the ends by slack up to 50 ps above the floor
proc report_floors {label} {
  foreach {corner delay floor} [list ss max $::swap_setup_floor ff min $::swap_hold_floor] {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    puts [format "%-10s worst %s %s slack %.1f ps" $label $corner $delay [get_property [lindex $paths 0] slack]]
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

report_vt_groups before
report_floors before

# FLOORS OF THE ENDS
# An end that starts under a floor keeps its own slack as its floor.
proc ends_under {corner delay floor} {
  return [find_timing_paths -corner $corner -path_delay $delay -slack_max $floor \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}

set end_floors [dict create]
foreach {corner delay floor} [list ss max $swap_setup_floor ff min $swap_hold_floor] {
  foreach path [ends_under $corner $delay $floor] {
    dict set end_floors "$delay [get_full_name [get_property $path endpoint]]" [get_property $path slack]
  }
}
puts "vt_swap: [dict size $end_floors] ends start under their floor"
report_power -corner ss
puts "vt_swap: [dict size $clock_cells] clock network cells found after [elapsed $start]"

# PINS THAT A SWAP CAN MOVE
# A swap slows every path through the cell and changes the load on the drivers
# of its inputs, so the cell's outputs and those drivers, ports included, carry
# every end that it can move. A register also loads its clock net, whose
# arrival at the other registers on the net then shifts, so their outputs and
# data inputs are watched too.
proc swap_watch_pins {inst_name} {
  set cell [get_cells $inst_name]
  set pins [get_pins -of_objects $cell -filter "direction==output"]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set register [get_cells -of_objects $load]
        lappend pins {*}[get_pins -of_objects $register -filter "direction==output"]
        foreach data [get_pins -of_objects $register -filter "direction==input"] {
          if {![get_property $data is_register_clock]} {
            lappend pins $data
          }
        }
      }
      continue
    }
    lappend pins {*}[get_pins -of_objects $net -filter "direction==output"]
    lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  return $pins
}

proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# A pin above its floor must stay there, and one already under it must not lose
# anything.
proc slacks_hold {before after} {
  foreach old $before new $after {
    lassign $old old_setup old_hold
    lassign $new new_setup new_hold
    if {$new_setup < min($::swap_setup_floor, $old_setup)} {
      return 0
    }
    if {$new_hold < min($::swap_hold_floor, $old_hold)} {
      return 0
    }
  }
  return 1
}

# CANDIDATES
set candidates [dict create]
foreach inst [$block getInsts] {
  set vt [cell_vt [[$inst getMaster] getName]]
  if {$vt ni {SL L} || [cell_group $inst] ni {logic register}} {
    continue
  }
  dict set candidates [$inst getName] $vt
}
puts "vt_swap: [dict size $candidates] candidates after [elapsed $start]"

proc worst_output_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# SWAP
# Each pass takes the cells that stand at its lower threshold voltage when it
# starts, ordered by their slack then.
set swapped [dict create]
foreach pass $swap_passes {
  lassign $pass from to
  set order {}
  dict for {name vt} $candidates {
    if {[cell_vt [[[$block findInst $name] getMaster] getName]] eq $from} {
      lappend order [list $name [worst_output_slack $name]]
    }
  }
  set order [lsort -real -decreasing -index 1 $order]
  set tried 0
  set kept 0
  foreach item $order {
    set name [lindex $item 0]
    set master_name [[[$block findInst $name] getMaster] getName]
    set new_name [regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$to"]
    incr tried
    if {[llength [get_lib_cells -quiet */$new_name]] == 0} {
      continue
    }
    set pins [swap_watch_pins $name]
    set before [pin_slacks $pins]
    replace_cell [get_cells $name] $new_name
    if {[slacks_hold $before [pin_slacks $pins]]} {
      dict set swapped $name [list [dict get $candidates $name] $to]
      incr kept
    } else {
      replace_cell [get_cells $name] $master_name
    }
    if {$tried % 1000 == 0} {
      puts "vt_swap: $from to $to, $tried tried, $kept swapped after [elapsed $start]"
    }
  }
  puts "vt_swap: $from to $to, $kept of $tried cells swapped after [elapsed $start]"
  report_floors "$from->$to"
}
# REPAIR
# The timer merges the slews of all inputs at a pin, so a swap off a path can
# still slow it through a side input that it drives. Every end is checked after
# the passes, and a swapped cell on the worst path of an end under its floor,
# or driving a side input of a cell on it, gets its starting cell back.
proc violating_paths {corner delay floor} {
  set violating {}
  foreach path [ends_under $corner $delay $floor] {
    set key "$delay [get_full_name [get_property $path endpoint]]"
    set limit $floor
    if {[dict exists $::end_floors $key]} {
      set limit [expr {min($floor, [dict get $::end_floors $key])}]
    }
    if {[get_property $path slack] < $limit} {
      lappend violating $path
    }
  }
  return $violating
}

proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 0} {
      continue
    }
    dict set cells [get_name $cell] 1
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $input]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        dict set cells [get_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $cells]
}

set undone 0
foreach {corner delay floor} [list ss max $swap_setup_floor ff min $swap_hold_floor] {
  for {set round 1} {$round <= 20} {incr round} {
    set paths [violating_paths $corner $delay $floor]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    foreach path $paths {
      foreach name [path_cells $path] {
        if {![dict exists $swapped $name]} {
          continue
        }
        set master_name [[[$block findInst $name] getMaster] getName]
        set start_vt [lindex [dict get $swapped $name] 0]
        replace_cell [get_cells $name] [regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$start_vt"]
        dict unset swapped $name
        incr count
      }
    }
    puts "vt_swap: $corner $delay round $round, [llength $paths] ends under their floor, $count swaps undone"
    incr undone $count
    if {$count == 0} {
      break
    }
  }
}
set remaining [concat [violating_paths ss max $swap_setup_floor] [violating_paths ff min $swap_hold_floor]]
puts "vt_swap: $undone swaps undone, [llength $remaining] ends left under their floor after [elapsed $start]"

set moves [dict create]
dict for {name change} $swapped {
  dict incr moves [join $change ->]
}
puts "vt_swap: [dict size $swapped] of [dict size $candidates] cells swapped ($moves) after [elapsed $start]"

# RESULT
report_vt_groups after
report_floors after
foreach corner {ss ff} {
  report_clock_slack $corner max
  report_clock_slack $corner min
}
report_power -corner ss
report_cell_mix

set handle [open $output_dir/swapped.txt w]
dict for {name change} $swapped {
  puts $handle "$name [join $change { }]"
}
close $handle

# The stage changes cell masters only, so its checks are those of the finish stage.
set failures [flow_checks $output_dir/check_setup.rpt]
incr failures [llength $remaining]
check_placement -verbose
save_stage $output_dir
write_verilog $output_dir/$design_name.v

# The flow's own extraction of the result
extract_parasitics {*}$extraction_options
write_spef $output_dir/$design_name.spef
puts "vt_swap: [elapsed $start]"
if {$failures > 0} {
  error "vt_swap: $failures flow check failures or ends under their floor, see $output_dir/check_setup.rpt and this log"
}
