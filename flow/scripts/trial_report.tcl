set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
set estimate $::env(TRIAL_ESTIMATE)
file mkdir $output_dir

# A placed database times with ideal clocks, a database after the tree with
# propagated clocks and the port budgets taken at the registers.
if {$estimate eq "global"} {
  set ::clock_tree_built 1
}
source $::env(LAYOUT_DESIGN)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# The global routes are not kept in the database, so they are made again with
# the route stage's settings.
if {$estimate eq "global"} {
  set_propagated_clock [all_clocks]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt
  report_congestion_summary $output_dir/congestion.rpt
  estimate_parasitics -global_routing
} elseif {$estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  error "trial report: unknown estimate $estimate"
}
puts "trial report: parasitics after [elapsed $start]"

# SUMMARY PER CLOCK
report_clock_slack ss max
report_clock_slack ff min

# ENDS UNDER THE MARGIN
# One row per setup end at SS with less than 50 ps of slack: start and end
# register, units, cell levels, data path delay and its wire share. Ends that
# have met at this point still show where the margin is thin.
proc register_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z0-9]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc path_levels {path} {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![string match */Q* [get_full_name $pin]]} {
      incr levels
    }
  }
  return $levels
}

proc path_data_delay {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [expr {$last - $first}]
}

set margin 50.0
set ends_file $output_dir/ends.tsv
set handle [open $ends_file w]
puts $handle [join {clock slack_ps start end start_unit end_unit levels data_ps wire_ps} \t]
set written 0
set failing 0
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_group [get_name $clock] -corner ss -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    puts $handle [join [list [get_name $clock] [format %.1f [get_property $path slack]] \
      [register_name $from] [register_name $to] \
      [pin_unit [get_full_name $from]] [pin_unit [get_full_name $to]] \
      [path_levels $path] [format %.1f [path_data_delay $path]] \
      [format %.1f [path_wire_delay $path]]] \t]
    incr written
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
}
close $handle
puts "trial report: $written setup ends under $margin ps, $failing of them failing, written to [file tail $ends_file]"

# NAMED PATHS
# The bit-offset loops of packer and decoder (the offset register back to
# itself, and the worst path into it from anywhere), both regional gate
# enables, and the worst path of each port group.
proc report_named {label paths} {
  if {[llength $paths] == 0} {
    puts [format "named: %-28s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "named: %-28s %8.1f ps  levels %2d  data %6.1f ps  wire %6.1f ps  %s -> %s" $label \
    [get_property $path slack] [path_levels $path] [path_data_delay $path] [path_wire_delay $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_to {pins} {
  return [find_timing_paths -to $pins -corner ss -path_delay max -group_path_count 1 -sort_by_slack]
}

set pack_offset [get_cells {u_bit_packer.strip_offset*}]
set unpack_offset [get_cells {u_block_decoder.tail_position*}]
report_named pack_offset_loop [find_timing_paths -from $pack_offset -to $pack_offset -corner ss \
  -path_delay max -group_path_count 1 -sort_by_slack]
report_named unpack_offset_loop [find_timing_paths -from $unpack_offset -to $unpack_offset -corner ss \
  -path_delay max -group_path_count 1 -sort_by_slack]
report_named pack_offset_update [worst_to [get_pins -of_objects $pack_offset -filter "direction == input"]]
report_named unpack_offset_update [worst_to [get_pins -of_objects $unpack_offset -filter "direction == input"]]
report_named encoder_gate_enable [worst_to [get_pins u_encoder_clock_gate.u_cell/ENA]]
report_named decoder_gate_enable [worst_to [get_pins u_decoder_clock_gate.u_cell/ENA]]

set pixel_inputs [get_ports {pix_tdata* pix_tvalid pix_tlast}]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
report_named pixel_input [find_timing_paths -from $pixel_inputs -corner ss -path_delay max \
  -group_path_count 1 -sort_by_slack]
report_named pixel_output [find_timing_paths -to [get_ports pix_tready] -corner ss -path_delay max \
  -group_path_count 1 -sort_by_slack]
report_named axi_input [find_timing_paths -from $axi_inputs -corner ss -path_delay max \
  -group_path_count 1 -sort_by_slack]
report_named axi_output [find_timing_paths -to $axi_outputs -corner ss -path_delay max \
  -group_path_count 1 -sort_by_slack]
report_named display_input [find_timing_paths -from [get_ports disp_ready] -corner ss -path_delay max \
  -group_path_count 1 -sort_by_slack]
report_named display_output [find_timing_paths -to [get_ports {disp_data* disp_valid}] -corner ss \
  -path_delay max -group_path_count 1 -sort_by_slack]

# WORST PATHS
report_path_units ss 40
report_worst_paths ss 1
report_cell_mix
puts "trial report: [elapsed $start]"
