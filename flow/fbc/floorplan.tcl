# CORE SIZE
# The outline was fixed at RTL freeze. It holds the frozen netlist's cells
# (6,566.4 um2) and the seven macros (7,303.3 um2) at 53% utilization, 1.6 times
# as wide as high. The width is rounded up to 0.432 um (sites of 0.054 and M5
# tracks of 0.048), the height to 2.16 um (pairs of 0.27 rows and M4 tracks of
# 0.048), so that both edges of the core lie on the row and track grid.
set core_width 204.768
set core_height 129.600
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at %.2f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $core_margin \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# The line buffer stands at the north-east, flush with the core's north edge, as
# two pairs of macros set back to back. Every macro's pins (one edge, M4) face
# rows, so that its inputs can be driven from next to the pins: the west macro
# faces the gap to the decoder header table, the two pairs face each other across
# a channel wide enough for rows with taps, and the east macro faces the east
# column. With all four facing west across channels without rows, three macros
# took their inputs from drivers 47 to 109 um away on average. Each channel that
# pins face keeps 14 um of rows between the halos, since shorter row pieces get
# no taps and are dropped. The east column
# keeps room for the AXI port registers, and the channels between the backs of
# two macros serve routing only.
set east_column 21.6
set macro_channel 4.32
set line_buffer_channel 18.576
set line_buffer_gap 18.576

set strips [sort_by_name [find_instances {^u_line_buffer[./]u_strip[01]_(upper|lower)[./]}]]
set x [expr {$core_x1 - $east_column}]
foreach inst [lreverse $strips] orientation {MY R0 MY R0} \
    gap [list $macro_channel $line_buffer_channel $macro_channel 0] {
  set x [snap_down [expr {$x - [to_um [[$inst getMaster] getWidth]]}] 0.432]
  place_macro_at $inst $x [expr {$core_y1 - [to_um [[$inst getMaster] getHeight]]}] $orientation
  set line_buffer_x0 $x
  set line_buffer_y0 [expr {$core_y1 - [to_um [[$inst getMaster] getHeight]]}]
  set x [expr {$x - $gap}]
}

# The decoder header table is flush north, west of the line buffer, with its
# pins facing the decoder. The gap to the line buffer is wide enough for rows
# with taps.
set decoder_table [find_macro {^u_block_decoder[./]u_header_table[./]}]
set decoder_table_x0 [snap_down [expr {$line_buffer_x0 - $line_buffer_gap - [to_um [[$decoder_table getMaster] getWidth]]}] 0.432]
set decoder_table_y0 [expr {$core_y1 - [to_um [[$decoder_table getMaster] getHeight]]}]
place_macro_at $decoder_table $decoder_table_x0 $decoder_table_y0 R0

# The display FIFO register file stands at the south edge next to the east
# column, near the disp_ pins and the clk_disp pin. It is mirrored so that its
# 140 pins face the east column: facing west into the narrow display column,
# between two M5 straps, the router left 342 violations at its pin edge.
set fifo [find_macro {^u_display_fifo[./]u_storage[./]}]
set fifo_x0 [snap_down [expr {$core_x1 - $east_column - [to_um [[$fifo getMaster] getWidth]]}] 0.432]
place_macro_at $fifo $fifo_x0 $core_y0 MY

# The encoder header table stands under the line buffer's east strip, pins
# facing west into the packer. Its pins are M4 slivers on one edge, so it is
# never turned on its side, where the router finds no access to them.
set display_column 8.64
set encoder_table [find_macro {^u_bit_packer[./]u_header_table[./]}]
set encoder_table_width [to_um [[$encoder_table getMaster] getWidth]]
set encoder_table_height [to_um [[$encoder_table getMaster] getHeight]]
set encoder_table_x0 [snap_down [expr {$fifo_x0 - $display_column - $encoder_table_width}] 0.432]
set encoder_table_y0 [snap_down [expr {$line_buffer_y0 - $macro_halo - $encoder_table_height}] 0.048]
place_macro_at $encoder_table $encoder_table_x0 $encoder_table_y0 R0

# ROWS AND TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 14

# SOFT BLOCKAGES
# The channel between the decoder header table and the line buffer takes buffers
# only, so that the line buffer's pins keep routing room at its mouth.
set decoder_table_x1 [expr {$decoder_table_x0 + [to_um [[$decoder_table getMaster] getWidth]]}]
create_blockage -soft -region [list [expr {$decoder_table_x1 + $macro_halo}] $decoder_table_y0 \
  [expr {$line_buffer_x0 - $macro_halo}] $core_y1]

# SCAN FLOPS
# The swap makes new instances, so it goes before they are put into regions.
scan_replace_flops scan_en

# REGIONS
# Every cell is labelled with its unit, from the register names and then by its
# neighbours. The encoder units go into a fence along the south half, the decoder
# into a fence in the north middle, and the always-on units stay outside both:
# control in the west column, the pixel port in a strip along the south edge, the
# AXI port registers in the east column, the line-buffer logic west of its macros
# and the display FIFO logic beside the FIFO.
set control_column 8.64
set pixel_strip 4.32
set fence_channel 1.08
set encoder_units {u_tile_former u_block_encoder u_bit_packer}
set decoder_units {u_block_decoder}

set labels [unit_labels 32]
set encoder_cells {}
set decoder_cells {}
set encoder_area 0.0
set decoder_area 0.0
dict for {inst unit} $labels {
  if {$unit in $encoder_units} {
    lappend encoder_cells $inst
    set encoder_area [expr {$encoder_area + [master_area [$inst getMaster]]}]
  } elseif {$unit in $decoder_units} {
    lappend decoder_cells $inst
    set decoder_area [expr {$decoder_area + [master_area [$inst getMaster]]}]
  }
}

# The split between the two fences gives both the same cell density. Scan adds
# the same share to both, so it is left out here.
set fence_x0 [expr {$core_x0 + $control_column + $fence_channel}]
set encoder_y0 [expr {$core_y0 + $pixel_strip + $fence_channel}]
set encoder_x1 [expr {$fifo_x0 - $display_column}]
set decoder_x1 [expr {$line_buffer_x0 - $line_buffer_gap}]
set encoder_under_table [expr {($encoder_table_x0 - $line_buffer_x0) * ($line_buffer_y0 - $macro_halo - $encoder_y0)}]
set split_low [expr {$encoder_y0 + 10.0}]
set split_high [expr {$decoder_table_y0 - $macro_halo}]
for {set step 0} {$step < 40} {incr step} {
  set split [expr {($split_low + $split_high) / 2}]
  set encoder_room [expr {($line_buffer_x0 - $macro_halo - $fence_x0) * ($split - $encoder_y0) + $encoder_under_table}]
  set decoder_room [expr {($decoder_x1 - $fence_x0) * ($core_y1 - $split - $fence_channel) \
    - ($decoder_x1 - $decoder_table_x0 + $macro_halo) * ($core_y1 - $decoder_table_y0 + $macro_halo)}]
  if {$encoder_area / $encoder_room < $decoder_area / $decoder_room} {
    set split_high $split
  } else {
    set split_low $split
  }
}
set split [snap_down $split 0.27]

set encoder_boxes [list \
  [list $fence_x0 $encoder_y0 [expr {$line_buffer_x0 - $macro_halo}] $split] \
  [list [expr {$line_buffer_x0 - $macro_halo}] $encoder_y0 [expr {$encoder_table_x0 - $macro_halo}] [expr {$line_buffer_y0 - $macro_halo}]]]
set decoder_y0 [expr {$split + $fence_channel}]
set decoder_boxes [list \
  [list $fence_x0 $decoder_y0 [expr {$decoder_table_x0 - $macro_halo}] $core_y1] \
  [list [expr {$decoder_table_x0 - $macro_halo}] $decoder_y0 $decoder_x1 [expr {$decoder_table_y0 - $macro_halo}]]]
create_fence encoder $encoder_boxes $encoder_cells
create_fence decoder $decoder_boxes $decoder_cells
puts [format "floorplan: encoder fence %d cells, %.1f um2, density %.1f%%" [llength $encoder_cells] $encoder_area \
  [expr {100.0 * $encoder_area / $encoder_room}]]
puts [format "floorplan: decoder fence %d cells, %.1f um2, density %.1f%%" [llength $decoder_cells] $decoder_area \
  [expr {100.0 * $decoder_area / $decoder_room}]]

# REGIONAL CLOCK GATES
# The clk_core trunk runs from the south-west pin north along the east side of
# the control column. Each regional gate sits on it at the entry of its fence,
# with its enable flop beside it, so that the gates stay within 150 ps of the pin.
foreach {gate_pattern entry_y} [list {^u_encoder_clock_gate[./]} $encoder_y0 {^u_decoder_clock_gate[./]} $decoder_y0] {
  set gate [lindex [find_instances $gate_pattern] 0]
  set gate_x [expr {$fence_x0 - $fence_channel - [to_um [[$gate getMaster] getWidth]] - 0.54}]
  place_cell_near $gate $gate_x $entry_y
  $gate setDoNotTouch 1
  set enable_flop [driving_register [$gate findITerm ENA]]
  if {$enable_flop eq ""} {
    error "no register drives the enable of [$gate getName]"
  }
  place_cell_near $enable_flop [expr {$gate_x - 2.0}] $entry_y
}

# PINS
# East and west pins are on M4, north and south pins on M5.
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set edge_gap 1.08

place_pin_row {clk_core rst_core_n} south [expr {$core_x0 + 0.5}] [expr {$core_x0 + 2.5}] M5
place_pin_row [port_names pix_*] south [expr {$core_x0 + 4.0}] [expr {$middle_x - $edge_gap}] M5
set display_pins [port_names disp_*]
set display_half [expr {[llength $display_pins] / 2}]
set display_pins [concat [lrange $display_pins 0 [expr {$display_half - 1}]] {clk_disp rst_disp_n} \
  [lrange $display_pins $display_half end]]
place_pin_row $display_pins south [expr {$middle_x + $edge_gap}] [expr {$core_x1 - $edge_gap}] M5

set write_pins [concat [port_names axi_b*] [port_names axi_w*] [port_names axi_aw*]]
place_pin_row $write_pins east [expr {$core_y0 + $edge_gap}] [expr {$middle_y - $edge_gap}] M4
set read_pins [concat [port_names axi_ar*] [port_names axi_r*]]
place_pin_row $read_pins east [expr {$middle_y + $edge_gap}] [expr {$core_y1 - $edge_gap}] M4

set fabric_pins [concat [port_names ahb_*] irq]
set fabric_half [expr {[llength $fabric_pins] / 2}]
set fabric_pins [concat [lrange $fabric_pins 0 [expr {$fabric_half - 1}]] {clk_fab rst_fab_n} \
  [lrange $fabric_pins $fabric_half end]]
place_pin_row $fabric_pins west [expr {$core_y0 + 10.0}] [expr {$core_y1 - $edge_gap}] M4

set scan_pins [concat [port_names scan_in*] scan_en [port_names scan_out*]]
place_pin_row $scan_pins north [expr {$core_x0 + $edge_gap}] [expr {$middle_x - $edge_gap}] M5

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# POWER GRID
# M1 and M2 rails follow the rows, M5 to M7 straps join them to the M8 and M9
# straps, which carry the supply only and are the block's supply pins. The
# macros' M4 supply pins meet the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -orient {R0 R180 MX MY} -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# A macro on its side has its M4 supply pins upright, parallel to the M5 straps,
# so they are joined to the M6 straps instead.
define_pdn_grid -name turned_macros -macro -orient {R90 R270 MXR90 MYR90} -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen
