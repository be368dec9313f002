# HOLD BUFFERS IN SHIFT MODE
# The flow repairs hold in function mode only. In shift mode one scan clock
# drives all three clock pins, so the crossings from clk_fab and clk_disp
# registers into clk_core registers are timed as hold paths, and a few of them
# miss by some picoseconds at FF after routing. The ends come from the shift
# mode's own report on the routed database. Each gets a chain of buffers in
# front of its D pin, one for every 10 ps that it lacks. The crossings keep
# their own bounds in function mode, and an end with less setup slack than the
# floor below is left alone and named in the log.
set hold_buffer_master BUFx2_ASAP7_75t_R
set shift_hold_margin 5
set hold_buffer_delay 10
set setup_floor 100
