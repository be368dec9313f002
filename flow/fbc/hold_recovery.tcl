# HOLD-BUFFER RECOVERY
# The route stage repaired hold at FF on global routes, whose estimate put
# parts of the clock tree later than extraction does, and the hold ECO added
# chains on top. Each of these buffers is taken out where sign-off's extraction
# shows that the ends it can move stay above their floors without it.
set recovery_origins {route eco}

# Sign-off must read every hold end at 10 ps or more at FF, because flat timing
# at the chip level can read hold inside a block a few picoseconds worse than the
# block alone. This is the hold ECO's and the swap's floor.
set recovery_hold_floor 10

# The setup floor is the swap's 10 ps: 6 ps of chip-level margin and 4 ps for
# the merged nets, whose wires are estimated from the placement until the
# router has joined them. A removal mostly adds setup slack, and only the
# driver that takes the load back can lose some.
set recovery_setup_floor 10

# Each removal is judged with its joined net estimated from the placement, so
# an end that it moves must stand an allowance above its floor, or gain that
# much where it started under the floor. On the first recovered layout
# sign-off's extraction read seven ends other than macro pins 0.02 to 0.3 ps
# under the estimate's 10 ps, and with the allowance only for ends that lost
# slack, two ends that had started just above 10 ps ended 0.1 ps under it.
set recovery_estimate_allowance 1

# A buffer that drives a macro input stays. The macros' hold time grows with the
# slew at the pin, and a joined net to a macro is long, so its estimate misread
# both: on the first recovered layout sign-off read the line buffer's wd_in[61]
# at -17.3 ps of hold at FF, where the estimate had kept it above 10 ps.
set recovery_keep_macro_drivers 1

# A driver that takes the load back keeps within the library's slew and
# capacitance limits, and within the fanout that the placement repairs allow.
set recovery_max_fanout $max_fanout

# Shift mode is timed in a session of its own before the function-mode one.
# Only the candidates on a shift-mode path that stands less than this far above
# a floor are tried there, since no chain of candidates takes more delay out of
# one path (the longest, nine buffers on axi_awready, is about 100 ps at FF).
set recovery_shift_reach 200

# Freed sites are filled like the rest of the rows, under names of their own.
set recovery_fill_prefix HOLD_RECOVERY_FILL_
