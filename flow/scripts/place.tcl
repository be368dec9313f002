set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

source $::env(LAYOUT_DESIGN)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CELL PADDING
# The unary decoder's cone, from the aligner's registers to the decoded values,
# is the densest logic on the die and overflowed the global routes. Its cells
# keep free sites beside them.
set unary_values [get_pins -of_objects [get_cells {u_block_decoder.u_unary_decoder.values*}] -filter "direction == input"]
set unary_cone [get_fanin -to $unary_values -only_cells]
set_placement_padding -instances $unary_cone -left $unary_padding -right $unary_padding
puts "place: [llength $unary_cone] cells of the unary decoder padded by $unary_padding sites"

# FIRST PLACEMENT
global_placement -density $placement_density
puts "place: first placement done after [elapsed $start]"

# SCAN CHAINS
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]} $scan_latch $scan_band
buffer_scan_enable scan_en $scan_enable_buffer $scan_enable_group $scan_band
buffer_ports -inputs

# The chains brought lockup latches, whose exceptions in the SDC apply only once
# they exist, so the constraints are read again.
read_sdc $::env(LAYOUT_SDC)

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $placement_density
puts "place: timing-driven placement done after [elapsed $start]"

# MACRO INPUT BUFFERS
# Every data, address and enable input of a macro is driven by a buffer placed
# against its pin, so that the pin's slew, and with it the macro's setup and hold
# times, does not depend on a long net from the logic. The buffers and their
# nets to the pins are kept from the repairs, so that hold buffers go in ahead
# of them.
set macro_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [iterm_point $iterm] pin_x pin_y
    if {abs($pin_x - [to_um [$box xMin]]) < abs($pin_x - [to_um [$box xMax]])} {
      set x [expr {[to_um [$box xMin]] - $macro_halo - 0.5}]
    } else {
      set x [expr {[to_um [$box xMax]] + $macro_halo + 0.1}]
    }
    set buffer [insert_buffer -buffer_cell $macro_input_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list $x $pin_y] -buffer_name macro_input -net_name macro_input]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr macro_buffers
  }
}
puts "place: $macro_buffers macro inputs buffered at their pins"

# DESIGN REPAIR
# High-fanout nets (synchronous resets, register enables) are buffered along
# with the slew and load repair.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
puts "place: design repaired after [elapsed $start]"

# TIMING REPAIR
# Setup is repaired against the SS corner with a margin for legalization and
# the clock tree. Hold waits for the tree.
repair_timing -setup -setup_margin $setup_margin
puts "place: timing repaired after [elapsed $start]"

# LEGALIZATION
# Timing repair moves cells along late paths without regard to macros and
# fences. Legalization then carries some of them up to 130 um (R port
# registers from over the line buffer, decoder cells from the east column),
# which leaves long nets on small drivers. Both repairs run once more on the
# legal placement.
claim_fence_cells
detailed_placement
estimate_parasitics -placement
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $setup_margin
claim_fence_cells
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: legal after [elapsed $start]"

# REPORTS
estimate_parasitics -placement
report_clock_slack ss
report_path_units ss 20
report_worst_paths ss 1
report_cell_mix
report_design_area
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# CONGESTION ESTIMATE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $output_dir/congestion.rpt
report_congestion_summary $output_dir/congestion.rpt
puts "place: global route done after [elapsed $start]"

# Timing again on the global routes' layers
estimate_parasitics -global_routing
report_clock_slack ss
report_path_units ss 20

# FLOW CHECKS
set failures [flow_checks $output_dir/check_setup.rpt]

save_stage $output_dir
write_verilog $output_dir/$design_name.v
puts "place: [elapsed $start]"
if {$failures > 0} {
  error "place: $failures flow check failures, see $output_dir/check_setup.rpt"
}
