# CLOCK NETWORK WALK
proc is_clock_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets below a root net, followed through buffers and inverters only, so that
# a walk stops at clock gates, registers and macros.
proc clock_subtree_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_clock_repeater $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Register clock pins below a root net, as timer pins
proc clock_sinks {root} {
  set sinks {}
  foreach net [clock_subtree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc leaf_nets {root} {
  set leaves {}
  foreach net [clock_subtree_nets $root] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Late arrival at each sink, worst over the corners
proc sink_latencies {root} {
  set times {}
  foreach pin [clock_sinks $root] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e20} {
      lappend times $time
    }
  }
  return $times
}

proc latency_summary {root} {
  set times [sink_latencies $root]
  if {[llength $times] == 0} {
    error "no register is clocked below [$root getName]"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $high $mean]
}

# NEW CLOCK CELLS
# A buffer is made at a given place and takes over the given load pins, which
# then hang on a new net of its own. The net never takes the buffer's name,
# because a netlist cannot hold a wire and an instance of one name.
proc insert_clock_buffer {name master_name x y loads {net_name ""}} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block [expr {$net_name eq "" ? "${name}_net" : $net_name}]]
  $output setSigType CLOCK
  foreach iterm $loads {
    move_iterm $iterm $output
  }
  if {$source ne "NULL"} {
    [$buffer findITerm A] connect $source
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A chain of buffers spread evenly on the straight line from a point to a load
# pin, so that no stretch of a long clock wire is longer than the given reach.
proc insert_clock_repeaters {prefix master from_x from_y load reach} {
  lassign [[$load getInst] getLocation] to_x to_y
  set to_x [to_um $to_x]
  set to_y [to_um $to_y]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $reach)) - 1}]
  set repeaters {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set buffer [insert_clock_buffer ${prefix}_$index $master [expr {$from_x + $share * ($to_x - $from_x)}] \
      [expr {$from_y + $share * ($to_y - $from_y)}] [list $load]]
    set load [$buffer findITerm A]
    lappend repeaters $buffer
  }
  return $repeaters
}

# Clock gates are dont_touch, which is lifted while their pin moves
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [to_um $x]
    lappend ys [to_um $y]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before the
# registers. Their clock pins are taken off before the trees are built and are
# joined to their own tree afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {![get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_clock]} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]]]
}

# Pins of one tree within a given distance of the group's first pin share a
# group and one driver.
proc group_macro_clocks {detached reach} {
  set groups {}
  foreach item $detached {
    lassign $item iterm root_name
    lassign [iterm_point $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_root first_x first_y members
      if {$group_root eq $root_name && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index 3 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $root_name $x $y [list $iterm]]
    }
  }
  return $groups
}

# The point in the rows nearest to one of the pins that has the least total
# distance to all of them
proc row_point_for_pins {iterms} {
  set best ""
  foreach iterm $iterms {
    lassign [iterm_point $iterm] pin_x pin_y
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      set x [expr {min(max($pin_x, [to_um [$box xMin]] + 1.0), [to_um [$box xMax]] - 4.0)}]
      set y [to_um [$box yMin]]
      set total 0.0
      foreach other $iterms {
        lassign [iterm_point $other] other_x other_y
        set total [expr {$total + abs($other_x - $x) + abs($other_y - $y)}]
      }
      if {$best eq "" || $total < $best_total} {
        set best [list $x $y]
        set best_total $total
      }
    }
  }
  return $best
}

proc nearest_leaf_buffer {root x y} {
  set best ""
  foreach net [leaf_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_repeater [$driver getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs([to_um $leaf_x] - $x) + abs([to_um $leaf_y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  return $best
}

# A net driven from a port keeps the buffer at the fallback cell
proc place_beside_driver {buffer net fallback} {
  set driver [net_driver $net]
  set anchor [expr {$driver eq "" ? $fallback : [$driver getInst]}]
  lassign [$anchor getLocation] x y
  $buffer setLocation $x $y
}

proc pins_latest {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Each group gets a buffer at the point of the rows nearest to all its pins,
# since the pins sit at macro corners where no register is clocked. A second
# buffer drives the way there from beside a buffer of its tree, starting at the
# leaf buffer nearest to the first. It is fed from the level of the tree at
# which the macro pins come nearest to the registers' mean arrival less a lead,
# and the walk up the tree stops once a level comes out later than the one
# below.
proc attach_macro_clocks {detached master reach lead} {
  set block [ord::get_db_block]
  set index 0
  foreach group [group_macro_clocks $detached $reach] {
    lassign $group root_name first_x first_y members
    set root [$block findNet $root_name]
    set west [lindex [lsort -real -index 0 [lmap iterm $members {list [lindex [iterm_point $iterm] 0] $iterm}]] 0 1]
    lassign [iterm_point $west] pin_x pin_y

    set local [insert_clock_buffer clock_macro_$index $master $pin_x $pin_y $members]
    lassign [row_point_for_pins $members] local_x local_y
    if {[catch {place_cell_near $local $local_x $local_y} message]} {
      puts "clock: [$local getName] left to legalization ($message)"
    }
    lassign [$local getLocation] x y
    set leaf [nearest_leaf_buffer $root [to_um $x] [to_um $y]]
    if {$leaf eq ""} {
      error "no leaf buffer below $root_name for [$local getName]"
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set drive [insert_clock_buffer clock_macro_drive_$index $master [to_um $leaf_x] [to_um $leaf_y] \
      [list [$local findITerm A]]]

    lassign [latency_summary $root] count low high mean
    set target [expr {$mean - $lead}]
    set feed [[$leaf findITerm A] getNet]
    set best ""
    while {1} {
      move_iterm [$drive findITerm A] $feed
      place_beside_driver $drive $feed $leaf
      estimate_parasitics -placement
      set arrival [pins_latest $members]
      if {$best eq "" || abs($arrival - $target) < $best_gap} {
        set best $feed
        set best_gap [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
      set upper [net_driver $feed]
      if {$upper eq "" || ![is_clock_repeater [$upper getInst]] || $arrival < $target
          || ($best ne $feed)} {
        break
      }
      set feed [[[$upper getInst] findITerm A] getNet]
    }
    move_iterm [$drive findITerm A] $best
    place_beside_driver $drive $best $leaf
    puts [format "clock: %d macro pins of %s on %s, fed from %s at %.1f ps against a register mean of %.1f ps" \
      [llength $members] $root_name [$local getName] [$best getName] $best_arrival $mean]
    incr index
  }
  estimate_parasitics -placement
}

# BRANCH BALANCE
# Each branch gets buffers at its entry until the middle of its latency range
# comes within half a buffer of the latest branch. A branch entry is the load
# pin where the delay goes in: the input of a tap buffer, or the output side of
# a clock gate.
proc report_branches {branches} {
  puts [format "%-28s %6s %9s %9s %9s" branch sinks "min (ps)" "max (ps)" "mean (ps)"]
  foreach {label root} $branches {
    lassign [latency_summary $root] count low high mean
    puts [format "%-28s %6d %9.1f %9.1f %9.1f" $label $count $low $high $mean]
  }
}

# Where a net is driven: its driver cell, or its port
proc net_source_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list [to_um $x] [to_um $y]]
}

proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [input_iterms $output] {
    move_iterm $iterm $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc branch_middle {root} {
  lassign [latency_summary $root] count low high mean
  return [expr {($low + $high) / 2}]
}

# A buffer that leaves its branch further from the target than before is taken
# out again, so the balance never overshoots.
proc balance_branches {branches master step_limit} {
  estimate_parasitics -placement
  set middles {}
  foreach {label root} $branches {
    dict set middles $label [branch_middle $root]
  }
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  for {set step 0} {$step < $step_limit} {incr step} {
    set added {}
    foreach {label root} $branches {
      set deficit [expr {$target - [dict get $middles $label]}]
      if {$deficit < $::clock_balance_tolerance} {
        continue
      }
      lassign [net_source_point $root] x y
      set name clock_delay_${label}_$step
      set buffer [insert_clock_buffer $name $master $x $y [input_iterms $root]]
      dict set added $label $buffer
    }
    if {[dict size $added] == 0} {
      break
    }
    estimate_parasitics -placement
    set kept 0
    foreach {label root} $branches {
      if {![dict exists $added $label]} {
        continue
      }
      set before [expr {$target - [dict get $middles $label]}]
      set after [expr {$target - [branch_middle $root]}]
      set buffer [dict get $added $label]
      if {abs($after) < abs($before)} {
        puts [format "clock: %s was %.1f ps early, %.1f ps after %s" $label $before $after [$buffer getName]]
        dict set middles $label [expr {$target - $after}]
        incr kept
      } else {
        puts [format "clock: %s was %.1f ps early, %s would leave %.1f ps and is taken out" $label $before \
          [$buffer getName] $after]
        remove_clock_buffer $buffer
      }
    }
    estimate_parasitics -placement
    if {$kept == 0} {
      break
    }
  }
  report_branches $branches
}

# The clk_core branches by their entry nets, found again in a saved database
proc core_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_([a-z]+)_clock_gate} [$inst getName] -> region]} {
      lappend branches $region [[$inst findITerm GCLK] getNet]
    }
  }
  foreach side {west east} {
    set net [$block findNet clock_tap_${side}_net]
    if {$net ne "NULL"} {
      lappend branches always_on_$side $net
    }
  }
  return $branches
}
