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

# A trunk repeater costs 31 to 40 ps at SS, and 40 to 60 um of the double-width
# wire only 3 to 10 ps, so the trunk takes longer stretches between repeaters.
set clock_trunk_reach 85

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
# the floorplan placed beside the control column, and three always-on taps, each
# at the centre of its registers: a west tap for the pixel port and the core
# side of the control, and two east taps, south for the AXI write column and
# the display FIFO write side, north for the read column and the line buffer.
# One east tap for both halves needed three tree levels below it, 115 ps.
set block [ord::get_db_block]
set core_net [$block findNet clk_core]
set pin_box [[$block findBTerm clk_core] getBBox]
set root [insert_clock_buffer clock_root $clock_root_buffer \
  [expr {[to_um [$pin_box xMin]] + 1.0}] [expr {[to_um [$pin_box yMin]] + 2.5}] [input_iterms $core_net] clock_trunk]
set trunk_net [[$root findITerm Y] getNet]

set gate_entries {}
set local_gates {}
set tap_loads [dict create west {} south_east {} north_east {}]
set split_x [expr {[to_um [[$block getCoreArea] xMax]] / 2}]
set split_y [expr {[to_um [[$block getCoreArea] yMax]] / 2}]
foreach iterm [input_iterms $trunk_net] {
  set inst [$iterm getInst]
  if {[regexp {^u_(encoder|decoder)_clock_gate[./]} [$inst getName]]} {
    lappend gate_entries $inst
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend local_gates $iterm
    continue
  }
  lassign [$inst getLocation] x y
  if {[to_um $x] < $split_x} {
    dict lappend tap_loads west $iterm
  } elseif {[to_um $y] < $split_y} {
    dict lappend tap_loads south_east $iterm
  } else {
    dict lappend tap_loads north_east $iterm
  }
}
set taps [dict create]
dict for {label loads} $tap_loads {
  dict set taps $label [insert_clock_buffer clock_tap_$label $clock_root_buffer {*}[centre_of $loads] $loads]
}

# Repeaters keep each stretch of the trunk short, so that its delay does not
# depend on the layer that the router gives it. On one unbroken wire the east
# tap came 150 ps later on the global routes than on the placement estimate.
lassign [$root getLocation] root_x root_y
set trunk_cells [concat [list $root] [dict values $taps]]
dict for {label tap} $taps {
  lappend trunk_cells {*}[insert_clock_repeaters clock_trunk_$label $clock_root_buffer \
    [to_um $root_x] [to_um $root_y] [$tap findITerm A] $clock_trunk_reach]
}

# LOCAL GATES
# The always-on region's own clock gates (port data registers and job
# descriptors) are fed from the input of a tap, in parallel with it, so that
# each heads a branch of its own like a regional gate. Fed from below the tap,
# their registers would come one gate and one tree later than the rest of the
# region. Each gate first moves to the centre of its registers, since the
# placer left one of them 100 um from its loads. The tap is the one with the
# shortest trunk from the root plus feed to the gate. Taken by the feed alone,
# the encode descriptor's gate at x = 93 um, just east of the split, was fed
# from the south-east tap, its branch came 40 ps after the others, and the
# balance delayed them all to match.
set feed_index 0
foreach iterm $local_gates {
  set gate [$iterm getInst]
  lassign [centre_of [input_iterms [[$gate findITerm GCLK] getNet]]] gate_x gate_y
  if {[catch {place_cell_near $gate $gate_x $gate_y} message]} {
    puts "clock: [$gate getName] left to legalization ($message)"
  }
  set tap ""
  foreach candidate [dict values $taps] {
    lassign [$candidate getLocation] tap_x tap_y
    set tap_x [to_um $tap_x]
    set tap_y [to_um $tap_y]
    set distance [expr {abs($tap_x - [to_um $root_x]) + abs($tap_y - [to_um $root_y]) \
      + abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $candidate
      set tap_distance $distance
    }
  }
  move_iterm $iterm [[$tap findITerm A] getNet]
  lassign [$tap getLocation] tap_x tap_y
  lappend trunk_cells {*}[insert_clock_repeaters clock_gate_feed_$feed_index $clock_root_buffer \
    [to_um $tap_x] [to_um $tap_y] $iterm $clock_trunk_reach]
  incr feed_index
}

foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "clk_core"} {
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
    }
  }
}
puts "clock: trunk [$trunk_net getName] feeds [llength $gate_entries] regional gates, [llength $local_gates] local gates and [dict size $taps] taps through [llength $trunk_cells] cells"
dict for {label loads} $tap_loads {
  puts "clock: tap $label takes [llength $loads] sinks"
}

# Branches of clk_core, by the net at their entry
set clock_branches {}
foreach gate $gate_entries {
  regexp {^u_([a-z]+)_clock_gate} [$gate getName] -> region
  lappend clock_branches $region [[$gate findITerm GCLK] getNet]
}
dict for {label tap} $taps {
  lappend clock_branches always_on_$label [[$tap findITerm Y] getNet]
}
foreach iterm $local_gates {
  set gate [$iterm getInst]
  set label [string map {u_ "" _clock_gate ""} [join [lrange [split [$gate getName] ./] 0 end-1] _]]
  lappend clock_branches $label [[$gate findITerm GCLK] getNet]
}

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
