# HOLD BUFFERS
# The flow repairs hold in function mode only. In shift mode one scan clock
# drives all three clock pins, so the crossings from clk_fab and clk_disp
# registers into clk_core registers are timed as hold paths, and a few of them
# miss by some picoseconds at FF after routing. In function mode a few pixel
# inputs missed by up to 4 ps at FF in sign-off. The ends come from each mode's
# report on the routed database. Each end under the target gets a chain of
# buffers in front of its pin, one for every 10 ps that it lacks. The target is
# 10 ps rather than 0, because flat timing at the chip level can read hold
# inside a block a few picoseconds worse than the block alone. An end with less
# setup slack than the floor below is left alone and named in the log.
set hold_buffer_master BUFx2_ASAP7_75t_R
set shift_hold_margin 10
set func_hold_margin 10
set hold_target 10
set hold_buffer_delay 10
set setup_floor 100
