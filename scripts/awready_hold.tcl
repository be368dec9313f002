set flow_dir [file normalize [file dirname [info script]]/../flow]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(AWREADY_OUTPUT)
file mkdir $output_dir
set corners {ss tt ff}
if {[info exists ::env(AWREADY_CORNERS)]} {
  set corners $::env(AWREADY_CORNERS)
}
set spef_file ""
if {[info exists ::env(AWREADY_SPEF)]} {
  set spef_file $::env(AWREADY_SPEF)
}

# LIBRARIES, DESIGN AND CONSTRAINTS
# The flow's setup is read as it stands with only its corner list cut down, so
# that a session of one corner keeps every other setting of the stage.
set ::clock_tree_built 1
set handle [open $::env(LAYOUT_DESIGN)/setup.tcl]
set setup [read $handle]
close $handle
set tags {ss SS tt TT ff FF}
set corner_lines [list "define_corners ss tt ff" "foreach {corner tag} {$tags}"]
foreach line $corner_lines {
  if {[string first $line $setup] < 0} {
    error "awready: the setup no longer holds '$line'"
  }
}
set libraries [join [lmap corner $corners {list $corner [dict get $tags $corner]}]]
eval [string map [list [lindex $corner_lines 0] "define_corners $corners" \
  [lindex $corner_lines 1] "foreach {corner tag} {$libraries}"] $setup]
set_propagated_clock [all_clocks]
puts "awready: corners $corners, [file tail $design_input]"

# ENDS AND REPORTS
set port [get_ports axi_awready]
set sample_ends {u_axi_master.u_write_address.out_data[31]$_DFFE_PP_ u_axi_master.u_write_address.out_data[50]$_DFFE_PP_}

proc reference_pin {output_dir label} {
  write_sdc -no_timestamp $output_dir/$label.sdc
  set handle [open $output_dir/$label.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{axi_awready\}\]} $text -> pin]} {
    error "awready: axi_awready has no reference pin"
  }
  return $pin
}

# Early and late clock arrival of a pin as "early:late"
proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
  regexp {\(clk_core \^\) r (\S+) } $text -> times
  return $times
}

proc report_ends {label corner delay} {
  set paths [find_timing_paths -from $::port -corner $corner -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set below 0
  foreach path $paths {
    if {[get_property $path slack] < $::hold_margin} {
      incr below
    }
  }
  set worst [lindex $paths 0]
  puts [format "awready: %-8s %-3s %-4s %3d ends, worst %7.1f ps at %s, %d under %s ps" $label $corner \
    $delay [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    $below $::hold_margin]
  foreach name $::sample_ends {
    set path [find_timing_paths -from $::port -to [get_pins $name/D] -corner $corner -path_delay $delay]
    puts [format "awready: %-8s %-3s %-4s %7.1f ps at %s, capture clock %s" $label $corner $delay \
      [get_property [lindex $path 0] slack] $name [clock_arrival $corner $name/CLK]]
  }
}

proc report_view {label} {
  set reference [reference_pin $::output_dir $label]
  puts "awready: $label reference pin $reference"
  foreach corner $::corners {
    puts [format "awready: %-8s %-3s mean arrival %.1f ps, reference %s" $label $corner \
      [mean_clock_arrival clk_core $corner] [clock_arrival $corner $reference]]
    report_ends $label $corner min
    report_ends $label $corner max
    report_checks -from $::port -corner $corner -path_delay min -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1
  }
}

# CHAIN
# The hold buffers on sign-off's worst setup path at SS, from the port to the
# AO32 gates of the write address
set chain {hold14070 hold14071 hold14072 hold14073 hold14074 hold14075 hold15616 hold15599 hold15600}

proc chain_present {} {
  set names [lmap cell [get_cells -quiet $::chain] {get_full_name $cell}]
  return "[llength $names] of [llength $::chain] ([join $names])"
}

if {$spef_file eq ""} {
  # ROUTE STAGE VIEW
  # The route stage repairs hold on the global routes of the tree's database,
  # with the port budgets that setup.tcl read before any wire was known.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The router's result depends on the corners loaded, so a session of fewer
  # corners takes the guides of the stage's session to compare like with like.
  if {[info exists ::env(AWREADY_GUIDES)]} {
    read_guides $::env(AWREADY_GUIDES)
  } else {
    global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt
    write_guides $output_dir/fbc.guide
  }
  estimate_parasitics -global_routing
  report_view stage
  set after ""
  if {[info exists ::env(AWREADY_AFTER)]} {
    set after $::env(AWREADY_AFTER)
  }

  if {$after eq "reread"} {
    # PORT BUDGETS ON THE GLOBAL ROUTES
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
    report_view reread
  } elseif {$after eq "repair"} {
    # THE STAGE'S REPAIRS
    with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
    repair_timing -setup -setup_margin $tree_setup_margin
    puts "awready: chain after setup repair: [chain_present]"
    report_ends setupfix ff min
    repair_timing -hold -hold_margin $hold_margin
    puts "awready: chain after hold repair: [chain_present]"
    report_view repaired
  }
  exit
}

# SIGN-OFF VIEW WITH THE BUFFERS
read_spef $spef_file
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_view buffered
set reference [reference_pin $output_dir buffered]

# CHAIN NETS
# remove_buffers without a name strips every buffer of the design, the clock
# tree too, so the list is checked first.
set chain_cells [get_cells -quiet $chain]
if {[llength $chain] != 9 || [llength $chain_cells] != [llength $chain]} {
  error "awready: chain of [llength $chain] names matches [llength $chain_cells] cells"
}
foreach cell $chain_cells {
  if {![string match BUF* [get_property $cell ref_name]]} {
    error "awready: [get_full_name $cell] is no buffer"
  }
}
set chain_nets {}
foreach name $chain {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] in {input output}} {
      lappend chain_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set chain_nets [lsort -unique $chain_nets]

proc net_wire_cap {name} {
  with_output_to_variable text [list report_net -corner [lindex $::corners 0] -digits 3 $name]
  regexp {Wire capacitance: (\S+)} $text -> cap
  return $cap
}

set wire_cap 0.0
foreach name $chain_nets {
  set cap [net_wire_cap $name]
  puts [format "awready: chain net %s, %.2f fF of extracted wire" $name $cap]
  set wire_cap [expr {$wire_cap + $cap}]
}
puts [format "awready: chain nets %.2f fF of extracted wire" $wire_cap]

# SIGN-OFF VIEW WITHOUT THE BUFFERS
# The merged nets get the placement estimate. The extraction of every other net
# is read again from a copy of the SPEF without the chain's nets, because the
# reader would hang a stale tree on a merged net and leave its new loads
# unjoined. The port net is found by its port, so renaming it does not help.
proc copy_spef_without {source target names} {
  set input [open $source]
  set output [open $target w]
  set dropped {}
  set skip 0
  while {[gets $input line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    set words [split $line " "]
    if {[string match {\*D_NET *} $line] && [lindex $words 1] in $dropped} {
      set skip 1
      continue
    }
    if {[string match {\*[0-9]* *} $line] && [llength $words] == 2 && [lindex $words 1] in $names} {
      lappend dropped [lindex $words 0]
    }
    puts $output $line
  }
  close $input
  close $output
  return [llength $dropped]
}

set dropped [copy_spef_without $spef_file $output_dir/without_chain.spef $chain_nets]
if {$dropped != [llength $chain_nets]} {
  error "awready: $dropped of [llength $chain_nets] chain nets found in the SPEF"
}
remove_buffers {*}$chain
if {[llength [get_cells -quiet $chain]] != 0} {
  error "awready: the chain is still there"
}
estimate_parasitics -placement
read_spef $output_dir/without_chain.spef
set merged {}
foreach name $chain_nets {
  if {[llength [get_nets -quiet $name]]} {
    lappend merged $name
  }
}
set wire_cap 0.0
foreach name $merged {
  set cap [net_wire_cap $name]
  puts [format "awready: merged net %s, %.2f fF of estimated wire, %d loads" $name $cap \
    [llength [get_pins -of_objects [get_nets $name] -filter "direction == input"]]]
  set wire_cap [expr {$wire_cap + $cap}]
}
puts [format "awready: merged nets %.2f fF of estimated wire" $wire_cap]
report_view unbuffered
if {[reference_pin $output_dir unbuffered] ne $reference} {
  puts "awready: the reference pin moved with the removal"
}
