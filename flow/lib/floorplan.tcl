# GRID HELPERS
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# INSTANCE QUERIES
proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc sort_by_name {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc find_macro {pattern} {
  set found {}
  foreach inst [find_instances $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# The cell that drives a pin, followed back through buffers and inverters.
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# MACRO PLACEMENT
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-6s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orientation \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# STANDARD CELLS AT FIXED SPOTS
# The cell goes into the first free sites of a row at or right of x, in the row
# nearest to y, and is fixed there.
proc place_cell_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [to_dbu $x]
  set target_y [to_dbu $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$target_x < [$box xMin] || $target_x + $width > [$box xMax]} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row holds [$inst getName] near $x $y"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set row_y [$box yMin]
  set occupied {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && $other ne $inst} {
      set other_box [$other getBBox]
      if {[$other_box yMin] < $row_y + [[$best getSite] getHeight] && [$other_box yMax] > $row_y} {
        lappend occupied [list [$other_box xMin] [$other_box xMax]]
      }
    }
  }
  set site_x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
  while {$site_x + $width <= [$box xMax]} {
    set free 1
    foreach span $occupied {
      if {$site_x < [lindex $span 1] && $site_x + $width > [lindex $span 0]} {
        set free 0
        set site_x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        break
      }
    }
    if {$free} {
      $inst setOrient [$best getOrient]
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus FIRM
      puts [format "cell  %-40s at %8.3f %8.3f" [$inst getName] [to_um $site_x] [to_um $row_y]]
      return
    }
  }
  error "no free sites for [$inst getName] near $x $y"
}

# PINS
# Pins of one interface are spread evenly over a stretch of one edge, in the order
# given, each on the nearest track of its layer.
proc place_pin_row {names edge from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech_layer [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "south" || $edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {($to - $from) / double($count)}]
  if {[to_dbu $step] < $pitch} {
    error "$count pins do not fit between $from and $to on $layer"
  }
  set index 0
  foreach name $names {
    set along [to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set along [to_um [expr {$first + round(($along - $first) / double($pitch)) * $pitch}]]
    switch $edge {
      south { set location [list $along [to_um [$die yMin]]] }
      north { set location [list $along [to_um [$die yMax]]] }
      west  { set location [list [to_um [$die xMin]] $along] }
      east  { set location [list [to_um [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# REGIONS
proc create_fence {name boxes instances} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  return $region
}

# Cells named after their unit seed the labels, and every other cell takes the
# label that most of its already labelled neighbours carry, one ring at a time.
# Nets above the fanout limit (clocks, resets, enables) are not followed.
proc unit_labels {max_fanout} {
  set labels [dict create]
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
      dict set labels $inst $unit
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach inst $frontier {
      set unit [dict get $labels $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other_iterm [$net getITerms] {
          set other [$other_iterm getInst]
          if {[dict exists $labels $other] || [[$other getMaster] isBlock]} {
            continue
          }
          dict incr votes $other,$unit
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign [split $key ,] other unit
      if {![dict exists $best $other] || $count > [lindex [dict get $best $other] 1]} {
        dict set best $other [list $unit $count]
      }
    }
    set frontier {}
    dict for {other choice} $best {
      dict set labels $other [lindex $choice 0]
      lappend frontier $other
    }
  }
  return $labels
}

# Cells that later steps add (buffers, resized copies) join no group. Each one
# that lies in a fence joins the fence's group, so that legalization keeps it
# there and does not push it out. Registers of other units are left alone.
proc claim_fence_cells {} {
  set block [ord::get_db_block]
  set claimed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^u_[A-Za-z0-9_]+[./]} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr claimed
          break
        }
      }
    }
  }
  puts "regions: $claimed added cells join the fence they lie in"
}
