set flow_dir [file normalize [file dirname [info script]]/../flow]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}

# INPUTS
# Every input must exist. A database without a SPEF would be timed on
# estimates, which this report is not meant to show.
foreach name {CLOCK_REPORT_DESIGN CLOCK_REPORT_SPEF CLOCK_REPORT_OUTPUT LAYOUT_SDC LAYOUT_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
foreach name {CLOCK_REPORT_DESIGN CLOCK_REPORT_SPEF LAYOUT_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "clock report: $name $::env($name) is missing or empty"
  }
}

# TARGETS (ps)
set insertion_limit 350.0
set skew_limit 80.0
set gate_limit 150.0
set corners {ss tt ff}
set clocks {clk_core clk_disp clk_fab}

set design_input $::env(CLOCK_REPORT_DESIGN)
set ::clock_tree_built 1
source $::env(LAYOUT_DESIGN)/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_REPORT_SPEF)

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

# SINKS BY REGION
# The walk runs from each clock pin through buffers and inverters. It enters a
# regional gate's output as the gate's region, passes the always-on region's
# local gates within their region, and records registers and macro
# clock pins as sinks.
set block [ord::get_db_block]
set sinks {}
set gates {}
set local_gates {}
set clock_nets {}
foreach clock $clocks {
  set frontier [list [list [[$block findBTerm $clock] getNet] always_on]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net region
      lappend clock_nets $net
      foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^u_(encoder|decoder)_clock_gate[./]} [$inst getName] -> gate_region]} {
          dict set gates $gate_region [list $clock $inst]
          lappend next [list [[$inst findITerm GCLK] getNet] $gate_region]
        } elseif {[string match ICG* [$master getName]]} {
          lappend local_gates [list $clock $inst]
          lappend next [list [[$inst findITerm GCLK] getNet] $region]
        } elseif {[is_clock_repeater $inst]} {
          lappend next [list [[$inst findITerm Y] getNet] $region]
        } elseif {[$master isBlock] || [$master isSequential]} {
          set kind [expr {[$master isBlock] ? "macro" : "register"}]
          dict lappend sinks $clock [list $pin_name $region $kind]
        }
      }
    }
    set frontier $next
  }
}

# Every clock net must carry parasitics from the SPEF
foreach net $clock_nets {
  set driver [net_driver $net]
  set name [expr {$driver eq "" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {[dict exists $unannotated $name]} {
    error "clock report: clock net [$net getName] has no parasitics in $::env(CLOCK_REPORT_SPEF)"
  }
}

# Sections that must be present
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    error "clock report: no sink found on $clock"
  }
}
foreach region {always_on encoder decoder} {
  if {[llength [lsearch -all -index 1 [dict get $sinks clk_core] $region]] == 0} {
    error "clock report: no clk_core sink in the $region region"
  }
}
foreach region {encoder decoder} {
  if {![dict exists $gates $region]} {
    error "clock report: no regional gate found for the $region"
  }
}
set macro_pins 0
foreach clock $clocks {
  incr macro_pins [llength [lsearch -all -index 2 [dict get $sinks $clock] macro]]
}
if {$macro_pins == 0} {
  error "clock report: no macro clock pin is reached by a clock"
}

# ARRIVALS
# The arrival of a rising edge at a pin, early and late, at one corner.
proc pin_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock report: no rising arrival of $clock at $pin ($corner)"
  }
  return [list $early $late]
}

set lines {}
set failures 0
proc verdict {value limit} {
  if {$value <= $limit} {
    return pass
  }
  incr ::failures
  return FAIL
}

lappend lines "Clock report from [file tail $::env(CLOCK_REPORT_DESIGN)] and [file tail $::env(CLOCK_REPORT_SPEF)]"
lappend lines "Insertion is the late arrival at a sink. Skew is the spread of the sinks' arrivals midway between early and late, as sign-off counts latency."
lappend lines ""

# INSERTION AND SKEW
lappend lines [format "%-9s %-6s %-10s %6s %11s %11s %9s %9s  %s" clock corner region sinks "first (ps)" "last (ps)" "insertion" "skew" "verdict"]
foreach clock $clocks {
  foreach corner $corners {
    set arrivals {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin_name sink_region kind
      dict set arrivals $pin_name [pin_arrival [get_pins $pin_name] $corner $clock]
    }
    set regions [lsort -unique [lmap sink [dict get $sinks $clock] {lindex $sink 1}]]
    foreach region [concat $regions all] {
      set middles {}
      set lates {}
      foreach sink [dict get $sinks $clock] {
        lassign $sink pin_name sink_region kind
        if {$region ne "all" && $sink_region ne $region} {
          continue
        }
        lassign [dict get $arrivals $pin_name] early late
        lappend middles [expr {($early + $late) / 2}]
        lappend lates $late
      }
      set first [tcl::mathfunc::min {*}$middles]
      set last [tcl::mathfunc::max {*}$middles]
      set insertion [tcl::mathfunc::max {*}$lates]
      set skew [expr {$last - $first}]
      set result ""
      if {$region eq "all"} {
        set result "[verdict $insertion $insertion_limit] [verdict $skew $skew_limit]"
      }
      lappend lines [format "%-9s %-6s %-10s %6d %11.1f %11.1f %9.1f %9.1f  %s" $clock $corner $region \
        [llength $middles] $first $last $insertion $skew $result]
    }
  }
}
lappend lines ""

# MACRO CLOCK PINS
lappend lines [format "%-48s %-6s %11s" "macro clock pin" corner "late (ps)"]
foreach clock $clocks {
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin_name region kind
    if {$kind ne "macro"} {
      continue
    }
    foreach corner $corners {
      lassign [pin_arrival [get_pins $pin_name] $corner $clock] early late
      lappend lines [format "%-48s %-6s %11.1f" $pin_name $corner $late]
    }
  }
}
lappend lines ""

# REGIONAL GATES
# The gate is judged by the late arrival at its clock pin, and its enable by the
# setup slack at the slow corner with the SDC's derates.
lappend lines [format "%-32s %-6s %13s %19s  %s" gate corner "arrival (ps)" "enable slack (ps)" verdict]
dict for {region item} $gates {
  lassign $item clock gate
  set clock_pin [get_pins "[$gate getName]/CLK"]
  foreach corner $corners {
    lassign [pin_arrival $clock_pin $corner $clock] early late
    set paths [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -corner $corner -path_delay max]
    if {[llength $paths] == 0} {
      error "clock report: the enable of [$gate getName] is not timed"
    }
    set slack [get_property [lindex $paths 0] slack]
    set result [verdict $late $gate_limit]
    if {$corner eq "ss"} {
      append result " [expr {$slack >= 0 ? "pass" : [verdict 1 0]}]"
    }
    lappend lines [format "%-32s %-6s %13.1f %19.1f  %s" [$gate getName] $corner $late $slack $result]
  }
}
lappend lines ""

# LOCAL GATES
# The always-on region's own gates have no arrival target. Their sinks count in
# the region's skew above, and their enables must meet setup at the slow corner.
lappend lines [format "%-56s %-6s %13s %19s  %s" "local gate" corner "arrival (ps)" "enable slack (ps)" verdict]
foreach item $local_gates {
  lassign $item clock gate
  set clock_pin [get_pins "[$gate getName]/CLK"]
  foreach corner $corners {
    lassign [pin_arrival $clock_pin $corner $clock] early late
    set paths [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -corner $corner -path_delay max]
    if {[llength $paths] == 0} {
      error "clock report: the enable of [$gate getName] is not timed"
    }
    set slack [get_property [lindex $paths 0] slack]
    set result ""
    if {$corner eq "ss"} {
      set result [expr {$slack >= 0 ? "pass" : [verdict 1 0]}]
    }
    lappend lines [format "%-56s %-6s %13.1f %19.1f  %s" [$gate getName] $corner $late $slack $result]
  }
}
lappend lines ""
lappend lines [expr {$failures == 0 ? "clock report: every target met" : "clock report: $failures targets missed"}]

set handle [open $::env(CLOCK_REPORT_OUTPUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failures > 0} {
  error "clock report: $failures targets missed"
}
