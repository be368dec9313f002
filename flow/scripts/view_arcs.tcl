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

proc input_check {port clock delay {digits 1}} {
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
  return [list [format %.${digits}f $value] [expr {[dict get $values bounded] ? "bounded" : "-"}]]
}

proc output_times {port clock {digits 1}} {
  with_output_to_variable text {report_arrival -digits 3 [get_ports $port]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {none none}
  }
  set earlies [lsearch -all -inline -not [list $rise_early $fall_early] ---]
  set lates [lsearch -all -inline -not [list $rise_late $fall_late] ---]
  if {[llength $lates] == 0} {
    return {none none}
  }
  return [list [format %.${digits}f [tcl::mathfunc::max {*}$lates]] \
    [format %.${digits}f [tcl::mathfunc::min {*}$earlies]]]
}

# The part of a set_max_delay -ignore_clock_latency bound that a path from a
# register to an output takes: from the register's clock pin, which is the
# first line of the report when the latency is ignored, to the port
proc output_bound_use {port clock} {
  if {[llength [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]] == 0} {
    return none
  }
  with_output_to_variable text {
    report_checks -from [get_clocks $clock] -to [get_ports $port] -path_delay max -group_path_count 1 \
      -sort_by_slack -format full_clock_expanded -digits 3
  }
  set start_time ""
  set bounded 0
  foreach line [split $text \n] {
    if {[regexp {^\s*[-0-9.]+\s+slack \(} $line]} {
      break
    } elseif {$start_time eq "" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s} $line -> start_time]} {
      continue
    } elseif {![info exists arrival] && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> arrival]} {
      continue
    } elseif {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+max_delay$} $line]} {
      set bounded 1
    }
  }
  if {!$bounded || $start_time eq "" || ![info exists arrival]} {
    error "view arcs: the path from $clock to $port is not bounded as the constraints say:\n$text"
  }
  return [format %.3f [expr {$arrival - $start_time}]]
}

# The least slack of a bounded port path with nothing outside the block: the
# reported slack plus the arrival at an input port, or plus the external delay
# of an output port. A reset input has paths in two groups, so the report is
# sorted by slack.
proc bound_slack {port direction clock} {
  if {$direction eq "input"} {
    set query [list -from [get_ports $port] -to [get_clocks $clock]]
  } else {
    set query [list -from [get_clocks $clock] -to [get_ports $port]]
  }
  with_output_to_variable text {
    report_checks {*}$query -path_delay max -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -digits 3
  }
  set outside 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> slack]} {
      return [format %.3f [expr {$slack + $outside}]]
    }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time description]} {
      continue
    }
    if {$direction eq "input" && $description eq "$port (in)"} {
      set outside $time
    } elseif {$direction eq "output" && $description eq "output external delay"} {
      set outside [expr {-$delay}]
    }
  }
  error "view arcs: no slack in the report of $port and $clock:\n$text"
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

  set rows {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend rows "clock [get_name $clock] [get_property $clock period] [join $sources ,]"
  }
  foreach key [lsort -dictionary [dict keys $sample]] {
    lassign $key interface direction clock
    set port [lindex [dict get $sample $key] 0]
    lappend rows [join [concat [list arc $port $direction $clock] [measure $port $direction $clock]] { }]
  }
  puts "view arcs: [dict size $sample] ports sampled on the block, $mode $corner"

  # The chip derates the view's cell arcs as the constraints derate the block
  set handle [open $::env(VIEW_ARCS_SDC)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$} $line -> edge factor]} {
      lappend rows [list derate $edge $factor]
    }
  }
  close $handle

  # EXCEPTIONS
  # The model writer leaves out an exception with -to or -through. Of the
  # others, a false path leaves its arcs out of the view, while a bound cannot
  # be written into Liberty and turns into the ordinary check of the clock. The
  # port paths that each exception covers in the block are listed with their
  # clocks, and each becomes a row of the chip's constraints: a bound with the
  # part of it that the block takes inside, or a hold false path.
  set lines [list "Exceptions of the $mode mode and the timing views ($tag)"]
  set number 0
  foreach item $::recorded_exceptions {
    incr number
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
    set port_rows {}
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
        lappend port_rows [list [get_full_name $start] input $capture]
      }
      if {[sta::Pin_is_top_level_port $end]} {
        lappend port_paths "[get_full_name $end] from $launch"
        lappend port_rows [list [get_full_name $end] output $launch]
      }
    }
    set port_paths [lsort -dictionary -unique $port_paths]
    set port_rows [lsort -dictionary -unique $port_rows]
    lappend lines [format "%-9s  %s" $status $text]
    if {[llength $port_paths] == 0} {
      lappend lines "           port paths: none"
    } elseif {[llength $port_paths] <= 8} {
      lappend lines "           port paths: [join $port_paths {, }]"
    } else {
      lappend lines "           port paths: [llength $port_paths], such as [join [lrange $port_paths 0 3] {, }]"
    }

    # CHIP CONSTRAINTS
    # Only bounds without latency and hold false paths have a chip-level form.
    # Any other exception on a port path stops the run, so that none is lost
    # unseen. An input's bound names its capture clock when the exception does.
    lappend rows [list exception $number $text]
    if {[llength $port_rows] == 0} {
      lappend lines "           chip: nothing, it ends inside the block"
      continue
    }
    set form [expr {[dict exists $options to] && [string match *_p_Clock* [dict get $options to]] ? "clock" : "pin"}]
    if {[dict exists $options through]} {
      set kind none
    } elseif {$command eq "set_max_delay" && $flags eq "-ignore_clock_latency" && [llength $values] == 1} {
      set kind bound
    } elseif {$command eq "set_false_path" && $flags eq "-hold"} {
      set kind hold
    } else {
      set kind none
    }
    if {$kind eq "none"} {
      error "view arcs: no chip-level form for $text"
    }
    foreach port_row $port_rows {
      lassign $port_row port direction clock
      if {$kind eq "hold"} {
        lappend rows [list hold $number $port $direction $clock $form]
        continue
      }
      if {$direction eq "input"} {
        lassign [input_check $port $clock max 3] used note
        if {$note ne "bounded"} {
          error "view arcs: $port to $clock is not bounded as '$text' says"
        }
      } else {
        set used [output_bound_use $port $clock]
      }
      lappend rows [list bound $number $port $direction $clock [lindex $values 0] $used \
        [bound_slack $port $direction $clock] $form]
    }
    set what [expr {$kind eq "hold" ? "hold false path" : "bound"}]
    lappend lines "           chip: $what on [llength $port_rows] port paths"
  }
  set handle [open $output_file w]
  puts $handle [join $rows \n]
  close $handle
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
  switch [lindex $row 0] {
    arc {
      lassign $row - port direction clock
    }
    bound - hold {
      lassign $row - - port direction clock
    }
    default {
      continue
    }
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

set clock_pins [dict create]
foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row - name period sources
    dict set clock_pins $name [lindex [split $sources ,] 0]
  }
}

proc apply_derates {rows} {
  foreach row $rows {
    if {[lindex $row 0] eq "derate"} {
      lassign $row - edge factor
      set_timing_derate -$edge -cell_delay $factor
    }
  }
}

# A pin of the block's instance as the chip's constraints name it
proc chip_pin {name} {
  return "\[get_pins \"\$fbc_instance/[string map {\[ \\\[ \] \\\]} $name]\"\]"
}

# CHIP CONSTRAINTS
# Each bound is written as the chip meets it through the view: the block's own
# bound, less the part that the block takes inside, plus what the view's check
# or arc charges for the same path. The chip's part of the path then keeps the
# slack that the block's constraints leave it. An input bound that covers
# several clocks at one pin takes the least. The view is read with the chip's
# derates.
if {$role eq "chip"} {
  apply_derates $rows
  set view_name [file rootname [file tail $::env(VIEW_ARCS_LIBERTY)]]
  set derates [lmap row [lsearch -all -inline -index 0 $rows derate] {lrange $row 1 2}]
  set texts [dict create]
  set bounds [dict create]
  set holds [dict create]
  foreach row $rows {
    switch [lindex $row 0] {
      exception {
        lassign $row - number text
        dict set texts $number $text
        dict set bounds $number {}
        dict set holds $number {}
      }
      bound {
        lassign $row - number port direction clock bound used slack form
        set clock_pin [chip_pin [dict get $clock_pins $clock]]
        if {$direction eq "input"} {
          set charge [lindex [input_check $port $clock max 3] 0]
          set target [expr {$form eq "clock" ? "-through [chip_pin $port] -to \[get_property $clock_pin clocks\]" \
            : "-to [chip_pin $port]"}]
        } else {
          set charge [lindex [output_times $port $clock 3] 0]
          set target "-from $clock_pin -through [chip_pin $port]"
        }
        if {![string is double -strict $charge]} {
          error "view arcs: $view_name has no arc for $port and $clock"
        }
        set value [expr {$bound - $used + $charge}]
        if {![dict exists $bounds $number $target] || $value < [dict get $bounds $number $target]} {
          dict set bounds $number $target $value
        }
      }
      hold {
        lassign $row - number port direction clock form
        set clock_pin [chip_pin [dict get $clock_pins $clock]]
        if {$direction eq "output"} {
          set target "-from $clock_pin -through [chip_pin $port]"
        } elseif {$form eq "clock"} {
          set target "-through [chip_pin $port] -to \[get_property $clock_pin clocks\]"
        } else {
          set target "-to [chip_pin $port]"
        }
        dict set holds $number $target 1
      }
    }
  }

  set lines [list \
    "# Generated by flow/scripts/view_arcs.tcl from the exceptions of $view_name.sdc, timed on the" \
    "# routed block and through $view_name.lib, for chip-level timing with that view." \
    "#" \
    "# The view cannot carry these exceptions. The chip sets fbc_instance to the instance path of the" \
    "# block and derates the view's cell arcs as the block's constraints do\
      ([join [lmap item $derates {join $item { }}] {, }])," \
    "# then sources this file." \
    "# Each bound is the block's own, less the time that the block takes inside and plus what the" \
    "# view's check or arc charges for the same path, so that the chip's part of each path keeps" \
    "# the slack that the block's constraints give it. Each file holds for one corner." \
    "" \
    "if {!\[info exists fbc_instance\]} {" \
    "  error \"set fbc_instance to the instance path of fbc before sourcing \[info script\]\"" \
    "}"]
  set written 0
  dict for {number text} $texts {
    lappend lines "" "# $text"
    if {[dict size [dict get $bounds $number]] == 0 && [dict size [dict get $holds $number]] == 0} {
      lappend lines "# No port path: the block's own timing covers it, and the chip has nothing to add."
      continue
    }
    dict for {target value} [dict get $bounds $number] {
      lappend lines [format "set_max_delay %.3f -ignore_clock_latency %s" $value $target]
      incr written
    }
    foreach target [dict keys [dict get $holds $number]] {
      lappend lines "set_false_path -hold $target"
      incr written
    }
  }
  set handle [open $::env(VIEW_ARCS_CHIP_SDC) w]
  puts $handle [join $lines \n]
  close $handle
  puts "view arcs: [file tail $::env(VIEW_ARCS_CHIP_SDC)] written with $written constraints for\
    [dict size $texts] exceptions"
  exit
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

# CHIP CONSTRAINTS READ-BACK
# With the chip's derates and constraints, each port path of an exception must
# show the slack that the block's own constraints give it with nothing outside
# the block, within VIEW_ARCS_LIMIT ps, and no hold check where the block has
# none.
apply_derates $rows
set fbc_instance u_block
source $::env(VIEW_ARCS_CHIP_SDC)
set limit $::env(VIEW_ARCS_LIMIT)
set lines [list [format "%-6s %-6s %-16s %-4s %-17s %-6s %9s %9s %10s  %s" \
  mode corner port dir clock check block chip chip-block note]]
set failures 0
set rows_checked 0
foreach row $rows {
  switch [lindex $row 0] {
    bound {
      lassign $row - number port direction clock bound used slack
      set check bound
      set delay max
      set block_value [format %.1f $slack]
    }
    hold {
      lassign $row - number port direction clock
      set check hold
      set delay min
      set block_value none
    }
    default {
      continue
    }
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 100 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
      -group_path_count 100 -sort_by_slack]
  }
  set chip_value none
  if {[llength $paths] > 0} {
    set chip_value [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
  }
  set difference -
  set note ""
  if {$block_value eq "none" || $chip_value eq "none"} {
    if {$block_value ne $chip_value} {
      set note "FAIL, [expr {$chip_value eq "none" ? "not timed by the chip" : "timed by the chip only"}]"
      incr failures
    }
  } else {
    set difference [format %+.1f [expr {$chip_value - $block_value}]]
    if {abs($chip_value - $block_value) > $limit} {
      set note "FAIL, over $limit ps"
      incr failures
    }
  }
  incr rows_checked
  lappend lines [string trimright [format "%-6s %-6s %-16s %-4s %-17s %-6s %9s %9s %10s  %s" \
    $mode $corner $port [string range $direction 0 2] $clock $check $block_value $chip_value $difference $note]]
}
set handle [open $::env(VIEW_ARCS_CHIP_OUTPUT) w]
puts $handle [join $lines \n]
close $handle
if {$failures > 0} {
  error "view arcs: $failures of $rows_checked port paths of the exceptions differ under\
    [file tail $::env(VIEW_ARCS_CHIP_SDC)]"
}
puts "view arcs: $rows_checked port paths of the exceptions agree under [file tail $::env(VIEW_ARCS_CHIP_SDC)]"
