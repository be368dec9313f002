# TRUNK RULE
# The clk_core trunk from the south-west pin to the regional gates and the
# always-on taps runs on M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# TREE SETTINGS
# Insertion is budgeted at 350 ps and skew at 80 ps across gated and ungated
# sinks, SRAM clock pins included. Each local tree gets half of that skew, and
# the rest is left for the mismatch between branches and for routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_skew 40
set clock_trunk_reach 60

# BRANCH BALANCE
set clock_balance_buffer BUFx12_ASAP7_75t_L
set clock_balance_tolerance 8
set clock_balance_steps 14

# MACRO CLOCKS
# Each macro clock pin (25 fF) gets a driver of its own, because one buffer
# for the four line-buffer pins left a 370 ps slew on the wire across them.
# The pins are clocked ahead of the registers: the macros' inputs need about
# 50 ps of hold, and their read paths have several hundred picoseconds of
# setup to spare.
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_macro_reach 10
set clock_macro_lead 25

# CLOCK TRUNK
# The root buffer sits at the clk_core pin. It drives both regional gates, which
# the floorplan placed beside the control column, and two always-on taps, each
# at the centre of its registers: a west tap for the pixel port and the core
# side of the control, and an east tap for the AXI column, the line buffer and
# the display FIFO write side.
set block [ord::get_db_block]
set core_net [$block findNet clk_core]
set pin_box [[$block findBTerm clk_core] getBBox]
set root [insert_clock_buffer clock_root $clock_root_buffer \
  [expr {[to_um [$pin_box xMin]] + 1.0}] [expr {[to_um [$pin_box yMin]] + 2.5}] [input_iterms $core_net] clock_trunk]
set trunk_net [[$root findITerm Y] getNet]

set gate_entries {}
set west_loads {}
set east_loads {}
set split_x [expr {[to_um [[$block getCoreArea] xMax]] / 2}]
foreach iterm [input_iterms $trunk_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_entries $inst
    continue
  }
  lassign [$inst getLocation] x y
  if {[to_um $x] < $split_x} {
    lappend west_loads $iterm
  } else {
    lappend east_loads $iterm
  }
}
set west_tap [insert_clock_buffer clock_tap_west $clock_root_buffer {*}[centre_of $west_loads] $west_loads]
set east_tap [insert_clock_buffer clock_tap_east $clock_root_buffer {*}[centre_of $east_loads] $east_loads]

# Repeaters keep each stretch of the trunk short, so that its delay does not
# depend on the layer that the router gives it. On one unbroken wire the east
# tap came 150 ps later on the global routes than on the placement estimate.
lassign [$root getLocation] root_x root_y
set trunk_cells [list $root $west_tap $east_tap]
foreach {label tap} [list west $west_tap east $east_tap] {
  lappend trunk_cells {*}[insert_clock_repeaters clock_trunk_$label $clock_root_buffer \
    [to_um $root_x] [to_um $root_y] [$tap findITerm A] $clock_trunk_reach]
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "clk_core"} {
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
    }
  }
}
puts "clock: trunk [$trunk_net getName] feeds [llength $gate_entries] gates, [llength $west_loads] west and [llength $east_loads] east sinks through [llength $trunk_cells] cells"

# Branches of clk_core, by the net at their entry
set clock_branches {}
foreach gate $gate_entries {
  regexp {^u_([a-z]+)_clock_gate} [$gate getName] -> region
  lappend clock_branches $region [[$gate findITerm GCLK] getNet]
}
lappend clock_branches always_on_west [[$west_tap findITerm Y] getNet] \
  always_on_east [[$east_tap findITerm Y] getNet]

# Local trees grow from the branch nets and from the pins of the other clocks
set clock_tap_nets {}
foreach {label net} $clock_branches {
  lappend clock_tap_nets [$net getName]
}
lappend clock_tap_nets clk_disp clk_fab

# In shift mode one scan clock drives all three pins, and the crossings between
# the domains get hold checks. The clk_disp and clk_fab trees are therefore
# delayed at their pins to arrive with clk_core. Left at their own insertion,
# 80 and 160 ps against 300, about 200 shift-mode hold checks missed by up to
# 128 ps.
lappend clock_branches display [$block findNet clk_disp] fabric [$block findNet clk_fab]
