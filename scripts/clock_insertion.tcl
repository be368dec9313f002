foreach name {CLOCK_INSERTION_CORNER CLOCK_INSERTION_DESIGN CLOCK_INSERTION_SPEF CLOCK_INSERTION_SDC
    CLOCK_INSERTION_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock insertion: $name is not set"
  }
}
set corner $::env(CLOCK_INSERTION_CORNER)
set tag [string toupper $corner]

# LIBRARIES
define_corners $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $::env(CLOCK_INSERTION_DESIGN)
read_spef $::env(CLOCK_INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_INSERTION_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Register and latch clock pins, and every macro pin that a clock reaches.
# Clock gates are part of the tree and are left out.
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macro_pins $pin
      }
    }
  }
}

# The rising arrival of a clock at a pin, early and late, or nothing
proc rising_arrival {pin name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set lines [list [format "%-9s %-6s %6s %6s %10s %10s %10s" clock corner sinks macros "min (ps)" "mean (ps)" \
  "max (ps)"]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macros 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [get_property $pin instance]
    if {[[[$block findInst [get_full_name $instance]] getMaster] isBlock] || [drives_clock $instance]} {
      continue
    }
    set arrival [rising_arrival $pin $name $corner]
    if {$arrival eq ""} {
      error "clock insertion: no rising arrival of $name at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  foreach pin $macro_pins {
    set arrival [rising_arrival $pin $name $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
      incr macros
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock insertion: $name reaches no sink"
  }
  set earlies [lmap arrival $arrivals {lindex $arrival 0}]
  set lates [lmap arrival $arrivals {lindex $arrival 1}]
  set mean [expr {([tcl::mathop::+ {*}$earlies] + [tcl::mathop::+ {*}$lates]) / (2.0 * [llength $arrivals])}]
  lappend lines [format "%-9s %-6s %6d %6d %10.1f %10.1f %10.1f" $name $tag [llength $arrivals] $macros \
    [tcl::mathfunc::min {*}$earlies] $mean [tcl::mathfunc::max {*}$lates]]
}

set handle [open $::env(CLOCK_INSERTION_OUTPUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
