set corner $::env(PORT_SLACK_CORNER)
set sdc_file $::env(PORT_SLACK_SDC)
set output_file $::env(PORT_SLACK_OUTPUT)
set design_name fbc
set standalone [expr {[info exists ::env(PORT_SLACK_HIDDEN)] && $::env(PORT_SLACK_HIDDEN) ne ""}]

# STANDALONE SESSION
# Hand-off constraints are read where the project's own helpers cannot be
# reached: the folder named in PORT_SLACK_HIDDEN must show nothing, and the SDC
# may source no file at all.
if {$standalone} {
  set hidden $::env(PORT_SLACK_HIDDEN)
  if {[llength [glob -nocomplain -directory $hidden *]] > 0} {
    error "port slack: $hidden is visible in this session"
  }
  set handle [open $sdc_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*source\M} $line]} {
      error "port slack: [file tail $sdc_file] line $number sources a file: $line"
    }
  }
  close $handle
  puts "port slack: $hidden hidden, [file tail $sdc_file] has no source line"
}

# LIBRARIES
define_corners $corner
set tag [string toupper $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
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
# The project's side reads the routed database, the hand-off side the logical
# netlist of the hand-off set on the kit's LEF.
if {[info exists ::env(PORT_SLACK_NETLIST)]} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $::env(PORT_SLACK_NETLIST)
  link_design $design_name
} else {
  read_db $::env(PORT_SLACK_DESIGN)
}
read_spef $::env(PORT_SLACK_SPEF)

# A SPEF of another netlist leaves nets without parasitics or with some of
# their pins cut off, and both sides of the comparison then agree on it. The
# count is printed so that the run shows it.
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "port slack: [file tail $::env(PORT_SLACK_SPEF)] leaves $unannotated drivers without parasitics\
  and $partial partly annotated"

# CONSTRAINTS
set ::clock_tree_built 1
if {$standalone} {
  rename ::source ::port_slack_source
  proc ::source {args} {
    error "port slack: the constraints source [lindex $args end]"
  }
}
read_sdc $sdc_file
if {$standalone} {
  rename ::source {}
  rename ::port_slack_source ::source
}
set_propagated_clock [all_clocks]

# PORT SLACKS
# The worst setup and hold slack of the paths through each signal port, in ps
set lines [list "# [file tail $sdc_file] at $corner: port, direction, setup and hold slack (ps)"]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
foreach name $ports {
  set port [get_ports $name]
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend values [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
  }
  lappend lines "$name [get_property $port direction] [join $values { }]"
}
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts "port slack: [llength $ports] ports of [file tail $sdc_file] at $corner written"
