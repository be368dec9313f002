# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design_name fbc
set site_name asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# ROUTING LAYERS
# M1 is left to cell pins, and M8 and M9 carry the supply only.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# PLACEMENT
set placement_density 0.6
set unary_padding 1

# MACRO INPUTS
set macro_input_buffer BUFx2_ASAP7_75t_R
set macro_halo 2.16

# REPAIR AT PLACEMENT
# Slew and load keep a tenth of their limits for routing detours, and setup
# keeps 20 ps for legalization.
set max_fanout 24
set slew_margin 10
set cap_margin 10
set setup_margin 20

# REPAIR AFTER THE TREE
# Setup keeps 10 ps for the routes. Hold keeps 15 ps at every corner, because
# the extracted fast corner reads a few picoseconds worse than the estimate.
set tree_setup_margin 10
set hold_margin 15

# FILL
# The placer keeps each threshold voltage's implant apart, so every gap gets a
# filler of the voltage beside it.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SCAN
# Bands of 8.1 um (30 rows) give chains that run across the die in one or two
# bands, and scan enable buffers that each take about 24 neighbouring loads.
set scan_chains 16
set scan_band 8.1
set scan_latch DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_group 24

# CONGESTION ESTIMATE
# M2 loses half its tracks to the cells' pins and the M1/M2 rails, M3 a third to
# pin access. The upper layers lose only what the straps block, which the router
# sees by itself, plus a quarter for detours.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# LIBRARIES
# The first corner is the one that placement repairs and reports against.
define_corners ss tt ff

set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {ss SS tt TT ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $cell_groups {
      read_liberty -corner $corner \
        [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
    }
  }
  # The macros have a typical view only, which every corner reads
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# PHYSICAL VIEWS AND NETLIST
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  if {[file extension $design_input] eq ".def"} {
    read_def $design_input
  } else {
    read_verilog $design_input
    link_design $design_name
  }
}

# CELL SELECTION
# Fractional-drive cells crowd the router's pin access, DFFHQx4 has no scan twin,
# and the clock gates and latches are placed by script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* DLL* DHL*}

# PARASITICS
# Signals are estimated with the platform's average, which is close to M3. M4
# and M5 values made the dense decoder logic 20 ps faster than on its global
# routes.
source $platform_dir/setRC.tcl

# Clock nets are routed on M5 and above, so they are estimated with M5 and not with
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Routed layouts are extracted with the platform's rules.
set extraction_options [list -ext_model_file $platform_dir/rcx_patterns.rules]

# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
# Derates go first so that the SDC's own per-instance derates win.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SDC's messages are kept for the stage's checks, which fail on a constraint
# that matches nothing.
utl::teeStringBegin
read_sdc $::env(LAYOUT_SDC)
set sdc_messages [utl::teeStringEnd]
