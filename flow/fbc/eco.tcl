# HOLD BUFFERS
# The flow repairs hold in function mode only. In shift mode one scan clock
# drives all three clock pins, so the crossings from clk_fab and clk_disp
# registers into clk_core registers are timed as hold paths, and a few of them
# miss by some picoseconds at FF after routing. In function mode a few pixel
# inputs missed by up to 4 ps at FF in sign-off. The ends come from each mode's
# report on the routed database. Each end under the target gets a chain of
# buffers in front of its pin, one for every 10 ps that it lacks. Sign-off must
# read every hold end at 10 ps or more, because flat timing at the chip level can
# read hold inside a block a few picoseconds worse than the block alone. The
# margin and target are 15 ps, because sign-off, which extracts the final
# layout, read two shift-mode ends of the layout of 21ce6ea at 6.0 and 7.0 ps
# that this stage had seen at 10 ps or more on the routed parasitics.
set hold_buffer_master BUFx2_ASAP7_75t_R
set shift_hold_margin 15
set func_hold_margin 15
set hold_target 15
set hold_buffer_delay 10

# An end is left alone, and named in the log, when its setup slack at SS is
# less than its chain's cost plus a reserve. On the routed layout of 21ce6ea one
# buffer took 23.5 to 36.6 ps of setup slack at SS (median 28.6), and 54.8 ps at
# one pixel input whose pin moved most. This session read the worst setup slack
# at SS 7 ps below sign-off's (51.8 against 59.1 ps), so the reserve only keeps
# a buffered end off zero.
set buffer_setup_cost 55
set setup_reserve 5
