set flow_dir [file normalize [file dirname [info script]]/..]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
set start [clock milliseconds]
set design_input $::env(LAYOUT_INPUT)
set output_dir $::env(LAYOUT_OUTPUT)
file mkdir $output_dir

set design_name fbc

# Each mode's timing view at each corner is written in a session of its own.
# With several corners loaded, the fast view takes some of the slow corner's
# figures.
set corner ""
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
}

if {$corner eq ""} {
  read_db $design_input
  set block [ord::get_db_block]

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $output_dir/$design_name.lef
  set signal_pins 0
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
  puts "handoff: abstract with $signal_pins signal and $supply_pins supply pins"

  # NETLISTS
  # Taps, fillers and decaps have no timing view. The logical netlist leaves
  # them out, and the physical one keeps them with the supply connections.
  set physical_masters {}
  set physical_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
      incr physical_cells
    }
  }
  set physical_masters [lsort -unique $physical_masters]
  write_verilog -remove_cells $physical_masters $output_dir/$design_name.v
  write_verilog -include_pwr_gnd $output_dir/${design_name}_physical.v
  puts "handoff: [llength [$block getInsts]] cells, $physical_cells of them physical only\
    ([join $physical_masters {, }])"
  puts "handoff: [elapsed $start]"
  exit
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
define_corners $corner
set tag [string toupper $corner]
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $cell_groups {
    read_liberty -corner $corner \
      [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# DESIGN AND PARASITICS
# The SPEF goes in ahead of the constraints, so that the port budgets count
# from the extracted clock arrivals.
read_db $design_input
read_spef $::env(LAYOUT_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_clock_slack $corner max
report_clock_slack $corner min

# TIMING VIEW
# The view's name gives its mode, corner and, in function mode, the period.
set view_name $::env(HANDOFF_VIEW)
write_timing_model -corner $corner -library_name $view_name -cell_name $design_name \
  $output_dir/$view_name.lib
puts "handoff: $view_name timing view after [elapsed $start]"
