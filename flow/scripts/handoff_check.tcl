set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set handoff_dir $::env(HANDOFF_DIR)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set design_name fbc
set failures 0

# ABSTRACT
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $handoff_dir/$design_name.lef
set master [[ord::get_db] findMaster $design_name]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}

# NETLIST READ-BACK
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set netlist $::env(HANDOFF_NETLIST)
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $netlist
  link_design $design_name
  set block [ord::get_db_block]

  # A port is a supply when it reaches the cells' supply pins
  set ports {}
  set supply_ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
        break
      }
    }
  }

  set physical_cells 0
  set open_supply_pins 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      incr physical_cells
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply_pins
      }
    }
  }
  puts "handoff check: [file tail $netlist] has [llength [$block getInsts]] cells,\
    $physical_cells physical only, [llength $ports] ports ([llength $supply_ports] supply),\
    $open_supply_pins supply pins without a net"

  # The logical netlist has neither supplies nor physical-only cells. The
  # physical one has both, with every supply pin connected.
  if {[llength $supply_ports] == 0} {
    set expected $signal_pins
    if {$physical_cells > 0} {
      puts "handoff check: FAIL, physical-only cells in the logical netlist"
      incr failures
    }
  } else {
    set expected [concat $signal_pins $supply_pins]
    if {$physical_cells == 0 || $open_supply_pins > 0} {
      puts "handoff check: FAIL, physical netlist without physical-only cells or with open supply pins"
      incr failures
    }
  }
  if {[lsort $ports] ne [lsort $expected]} {
    puts "handoff check: FAIL, ports differ from the abstract's pins"
    incr failures
  }
  if {$failures > 0} {
    error "handoff check: [file tail $netlist] failed"
  }
  puts "handoff check: [file tail $netlist] pass"
  exit
}

set obstructions [llength [$master getObstructions]]
puts [format "handoff check: abstract %.3f x %.3f um, %d signal and %d supply pins, %d obstructions" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [llength $signal_pins] [llength $supply_pins] $obstructions]
if {[llength $signal_pins] == 0 || [llength $supply_pins] < 2 || $obstructions == 0} {
  puts "handoff check: FAIL, abstract without signal pins, supplies or obstructions"
  incr failures
}

# TIMING VIEWS
# The three corners of one mode and period are read together, each mode and
# period in a session of its own. Shift-mode views have no period.
set mode $::env(HANDOFF_MODE)
set view_period $::env(HANDOFF_PERIOD)
set corners {ss tt ff}
define_corners {*}$corners
set view_text [dict create]
foreach corner $corners {
  set view_file $handoff_dir/${design_name}_${mode}_$corner[expr {$view_period eq "" ? "" : "_$view_period"}].lib
  read_liberty -corner $corner $view_file
  set handle [open $view_file]
  dict set view_text $corner [read $handle]
  close $handle
}

# The block goes into a top of its own, with every pin on a port of the same name.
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
set handle [open $output_dir/check_top.v w]
puts $handle "module check_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  puts $handle "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {string cat .$name ( $name )}]
puts $handle "  $design_name u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $output_dir/check_top.v
link_design check_top

# With propagated clocks the arrival at an output is the view's whole
# clock-to-output arc, the block's own clock tree included. With ideal ones the
# tree's latency would be taken off again.
set clocks {clk_core clk_disp clk_fab}
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# The minimum period of a clock pin, read from the view's text, where each pin
# group runs up to the next one
proc minimum_period {text clock} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return -
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set period -
  regexp {minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
    [string range $text $start $end] -> period
  return $period
}

# CLOCK TO OUTPUT
# The latest and earliest output of each clock at a 5 fF load, and the
# minimum period. Each must drop from ss to tt and from tt to ff.
puts [format "%-9s %-6s %-6s %8s %14s %14s %12s" clock mode corner outputs "latest (ps)" "earliest (ps)" \
  "period (ps)"]
set latest [dict create]
set periods [dict create]
foreach clock $clocks {
  foreach corner $corners {
    set late_paths [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -corner $corner \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set early_paths [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -corner $corner \
      -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $late_paths] == 0 || [llength $early_paths] == 0} {
      puts "handoff check: FAIL, no clock-to-output arc of $clock in the $mode view at $corner"
      incr failures
      continue
    }
    set late [tcl::mathfunc::max {*}[lmap path $late_paths {get_property $path arrival}]]
    set early [tcl::mathfunc::min {*}[lmap path $early_paths {get_property $path arrival}]]
    set outputs [lsort -unique [lmap path $late_paths {get_full_name [get_property $path endpoint]}]]
    set period [minimum_period [dict get $view_text $corner] $clock]
    dict set latest $clock $corner $late
    dict set periods $clock $corner $period
    puts [format "%-9s %-6s %-6s %8d %14.1f %14.1f %12s" $clock $mode $corner [llength $outputs] $late $early \
      $period]
  }
}

foreach clock $clocks {
  foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    foreach {name values} [list clock-to-output $latest "minimum period" $periods] {
      if {![dict exists $values $clock $slower] || ![dict exists $values $clock $faster]} {
        continue
      }
      set slow [dict get $values $clock $slower]
      set fast [dict get $values $clock $faster]
      if {![string is double -strict $slow] || ![string is double -strict $fast] || $fast >= $slow} {
        puts "handoff check: FAIL, $clock $name of the $mode view at $faster ($fast) is not below\
          $slower ($slow)"
        incr failures
      }
    }
  }
}
if {$failures > 0} {
  error "handoff check: $failures failures"
}
puts "handoff check: abstract and $mode timing views[expr {$view_period eq "" ? "" : " at $view_period ps"}] pass"
