set role $::env(VIEW_ARCS_ROLE)
set mode $::env(VIEW_ARCS_MODE)
set corner $::env(VIEW_ARCS_CORNER)
set output_file $::env(VIEW_ARCS_OUTPUT)
set design_name fbc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]

# MEASUREMENTS
# Values are in ps and follow the timing view's own arcs. An input's setup is
# the data delay from the port less the capture clock's latency from its clock
# port, plus the library setup (or recovery) time; its hold is the latency
# less the data delay plus the hold (or removal) time. An output's late and
# early times are the arrivals at the port from the launching clock edge, the
# clock tree included.
proc parse_check {text port} {
  set section launch
  set values [dict create bounded 0 crpr 0.0]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+data (arrival|required) time} $line -> value kind]} {
      if {$kind eq "arrival" && $section eq "launch"} {
        dict set values arrival $value
        set section capture
      } elseif {$kind eq "required"} {
        break
      }
      continue
    }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time description]} {
      continue
    }
    if {$section eq "launch"} {
      if {$description eq "$port (in)"} {
        dict set values port_time $time
      }
      continue
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      dict set values edge $time
    } elseif {$description in {max_delay min_delay}} {
      dict set values edge $time
      dict set values bounded 1
    } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $description]} {
      dict set values margin $delay
    } elseif {$description eq "clock reconvergence pessimism"} {
      dict set values crpr $delay
    } elseif {[regexp {^\S+/\S+ \(\S+\)$} $description] || [regexp {^\S+ \(in\)$} $description]} {
      dict set values clock_pin $time
    }
  }
  foreach key {arrival port_time edge margin} {
    if {![dict exists $values $key]} {
      error "view arcs: no $key in the check report of $port:\n$text"
    }
  }
  # A path bounded by set_max_delay -ignore_clock_latency has no capture latency
  if {[dict get $values bounded] || ![dict exists $values clock_pin]} {
    dict set values clock_pin [dict get $values edge]
  }
  return $values
}

proc input_check {port clock delay} {
  set port_object [get_ports $port]
  if {[llength [find_timing_paths -from $port_object -to [get_clocks $clock] -path_delay $delay]] == 0} {
    return [list none -]
  }
  with_output_to_variable text {
    report_checks -from $port_object -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3
  }
  set values [parse_check $text $port]
  dict with values {
    set data_delay [expr {$arrival - $port_time}]
    set latency [expr {$clock_pin - $edge + $crpr}]
  }
  if {$delay eq "max"} {
    set value [expr {$data_delay - $latency - $margin}]
  } else {
    set value [expr {$latency + $margin - $data_delay}]
  }
  return [list [format %.1f $value] [expr {[dict get $values bounded] ? "bounded" : "-"}]]
}

proc output_times {port clock} {
  with_output_to_variable text {report_arrival -digits 3 [get_ports $port]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {none none}
  }
  set earlies [lsearch -all -inline -not [list $rise_early $fall_early] ---]
  set lates [lsearch -all -inline -not [list $rise_late $fall_late] ---]
  if {[llength $lates] == 0} {
    return {none none}
  }
  return [list [format %.1f [tcl::mathfunc::max {*}$lates]] [format %.1f [tcl::mathfunc::min {*}$earlies]]]
}

# One value per row of the sample: setup and hold for an input, late and
# early for an output
proc measure {port direction clock} {
  if {$direction eq "input"} {
    lassign [input_check $port $clock max] setup setup_note
    lassign [input_check $port $clock min] hold hold_note
    return [list setup $setup $setup_note hold $hold $hold_note]
  }
  lassign [output_times $port $clock] late early
  return [list late $late - early $early -]
}

# The object lists of a constraint as short text: clocks and ports by name,
# buses as ranges, cells and pins by count with the first name
proc object_summary {objects} {
  set groups [dict create]
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> type]} {
      dict lappend groups value $object
      continue
    }
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    dict lappend groups $type $name
  }
  set parts {}
  dict for {type names} $groups {
    switch $type {
      Clock {
        lappend parts "clocks [join [lsort $names] {, }]"
      }
      Port {
        set buses [dict create]
        foreach name $names {
          if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
          } else {
            dict set buses $name {}
          }
        }
        set items {}
        dict for {base indices} $buses {
          if {[llength $indices] == 0} {
            lappend items $base
          } else {
            set indices [lsort -integer $indices]
            lappend items "$base\[[lindex $indices 0]:[lindex $indices end]\]"
          }
        }
        lappend parts "ports [join [lsort $items] {, }]"
      }
      default {
        set label [string map {Instance cells Pin pins Net nets value value} $type]
        set names [lsort $names]
        set more [expr {[llength $names] > 1 ? " and [expr {[llength $names] - 1}] more" : ""}]
        lappend parts "[llength $names] $label ([lindex $names 0]$more)"
      }
    }
  }
  return [join $parts {; }]
}

# LIBRARIES
define_corners $corner
if {$role eq "block"} {
  set lib_dir $platform_dir/lib/NLDM
  set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $cell_groups {
      read_liberty -corner $corner \
        [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
} else {
  read_liberty -corner $corner $::env(VIEW_ARCS_LIBERTY)
}

# BLOCK
# The routed database with its SPEF and the views' own constraints, with the
# clock uncertainty taken off, since the view leaves it to the chip. Each
# exception is recorded as the constraints set it.
if {$role eq "block"} {
  read_db $::env(LAYOUT_INPUT)
  read_spef $::env(LAYOUT_SPEF)

  set ::recorded_exceptions {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command ::view_arcs_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::recorded_exceptions [list COMMAND $args]
      uplevel 1 [list ::view_arcs_COMMAND {*}$args]
    }]
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_ARCS_SDC)
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command {}
    rename ::view_arcs_$command ::$command
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # SAMPLE
  # For each interface (the port name up to its first underscore), direction
  # and clock, the port with the least setup slack or the latest output.
  set sample [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    regexp {^([a-z]+)} $name -> interface
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set clock [get_name [get_property $path endpoint_clock]]
      set score [expr {-[get_property $path slack]}]
      set key [list $interface input $clock]
      if {![dict exists $sample $key] || $score > [lindex [dict get $sample $key] 1]} {
        dict set sample $key [list $name $score]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    regexp {^([a-z]+)} $name -> interface
    foreach clock [all_clocks] {
      set late [lindex [output_times $name [get_name $clock]] 0]
      if {$late eq "none"} {
        continue
      }
      set key [list $interface output [get_name $clock]]
      if {![dict exists $sample $key] || $late > [lindex [dict get $sample $key] 1]} {
        dict set sample $key [list $name $late]
      }
    }
  }

  set lines {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend lines "clock [get_name $clock] [get_property $clock period] [join $sources ,]"
  }
  foreach key [lsort -dictionary [dict keys $sample]] {
    lassign $key interface direction clock
    set port [lindex [dict get $sample $key] 0]
    lappend lines [join [concat [list arc $port $direction $clock] [measure $port $direction $clock]] { }]
  }
  set handle [open $output_file w]
  puts $handle [join $lines \n]
  close $handle
  puts "view arcs: [dict size $sample] ports sampled on the block, $mode $corner"

  # EXCEPTIONS
  # The model writer leaves out an exception with -to or -through. Of the
  # others, a false path leaves its arcs out of the view, while a bound cannot
  # be written into Liberty and turns into the ordinary check of the clock. The
  # port paths that each exception covers in the block are listed with their
  # clocks.
  set lines [list "Exceptions of the $mode mode and the timing views ($tag)"]
  foreach item $::recorded_exceptions {
    lassign $item command arguments
    set options [dict create]
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge option]} {
        dict lappend options $option [lindex $arguments [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend values $word
      }
    }
    if {[dict exists $options to] || [dict exists $options through]} {
      set status dropped
    } elseif {$command eq "set_false_path"} {
      set status kept
    } elseif {$command in {set_max_delay set_min_delay}} {
      set status unbounded
    } else {
      set status unchecked
    }
    set text "$command [join [concat $values $flags] { }]"
    set query {}
    foreach option {from through to} {
      if {[dict exists $options $option]} {
        foreach objects [dict get $options $option] {
          append text " -$option [object_summary $objects]"
          lappend query -$option $objects
        }
      }
    }
    # A false path is found through the checks that it leaves, a bound through
    # its own.
    switch -glob "$command $flags" {
      "set_false_path*-hold*" {set delay max}
      "set_false_path*-setup*" {set delay min}
      "set_min_delay*" - "*-hold*" {set delay min}
      default {set delay max}
    }
    set port_paths {}
    foreach path [find_timing_paths {*}$query -path_delay $delay -unconstrained \
        -group_path_count 100000 -endpoint_path_count 20] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set launch [get_property $path startpoint_clock]
      set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
      set capture [get_property $path endpoint_clock]
      set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
      if {[sta::Pin_is_top_level_port $start]} {
        lappend port_paths "[get_full_name $start] to $capture"
      }
      if {[sta::Pin_is_top_level_port $end]} {
        lappend port_paths "[get_full_name $end] from $launch"
      }
    }
    set port_paths [lsort -dictionary -unique $port_paths]
    lappend lines [format "%-9s  %s" $status $text]
    if {[llength $port_paths] == 0} {
      lappend lines "           port paths: none"
    } elseif {[llength $port_paths] <= 8} {
      lappend lines "           port paths: [join $port_paths {, }]"
    } else {
      lappend lines "           port paths: [llength $port_paths], such as [join [lrange $port_paths 0 3] {, }]"
    }
  }
  set handle [open $::env(VIEW_ARCS_EXCEPTIONS) w]
  puts $handle [join $lines \n]
  close $handle
  puts "view arcs: [llength $::recorded_exceptions] exceptions listed"
  exit
}

# VIEW
# The view stands in a top of its own, each pin on a port of the same name,
# with the block's clocks on the same pins, no uncertainty and the views'
# output load.
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_ARCS_LEF)
set master [[ord::get_db] findMaster $design_name]
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
}
set top_file [file rootname $output_file]_top.v
set handle [open $top_file w]
puts $handle "module view_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  puts $handle "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {string cat .$name ( $name )}]
puts $handle "  $design_name u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design view_top

set handle [open $::env(VIEW_ARCS_BLOCK)]
set rows [split [string trim [read $handle]] \n]
close $handle
foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row - name period sources
    create_clock -name $name -period $period [get_ports [split $sources ,]]
  }
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
foreach row $rows {
  if {[lindex $row 0] ne "arc"} {
    continue
  }
  lassign $row - port direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# COMPARISON
set lines [list [format "%-6s %-6s %-16s %-4s %-17s %-6s %9s %9s %10s  %s" \
  mode corner port dir clock check block view view-block note]]
set rows_compared 0
foreach row $rows {
  if {[lindex $row 0] ne "arc"} {
    continue
  }
  lassign $row - port direction clock
  set block_values [lrange $row 4 end]
  set view_values [measure $port $direction $clock]
  foreach {check block_value block_note} $block_values {check_view view_value view_note} $view_values {
    set difference -
    if {[string is double -strict $block_value] && [string is double -strict $view_value]} {
      set difference [format %+.1f [expr {$view_value - $block_value}]]
      incr rows_compared
    }
    set note [expr {$block_note eq "bounded" ? "block bounds it by set_max_delay" : ""}]
    if {$block_value ne "none" && $view_value eq "none"} {
      set note "not in the view"
    } elseif {$block_value eq "none" && $view_value ne "none"} {
      set note "not timed in the block"
    }
    lappend lines [string trimright [format "%-6s %-6s %-16s %-4s %-17s %-6s %9s %9s %10s  %s" \
      $mode $corner $port [string range $direction 0 2] $clock $check $block_value $view_value $difference $note]]
  }
}
if {$rows_compared == 0} {
  error "view arcs: no arc of the $mode $corner view could be compared"
}
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts "view arcs: $rows_compared values of the $mode $corner view compared with the block"
