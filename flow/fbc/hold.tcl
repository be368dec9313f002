# HOLD ON THE ROUTED LAYOUT
# Hold is repaired once, after detailed routing, on the extraction, in the
# shift mode first and then in the function mode, which also keeps setup.
# Sign-off must read every hold end at 10 ps or more at FF, because flat timing
# at the chip level can read hold inside a block a few picoseconds worse than
# the block alone. The flow's extraction reads the worst clk_core hold ends at
# FF up to 5.2 ps better than sign-off's (mean 3.4 ps), so the repair aims at
# 15 ps.
set routed_hold_margin 15

# The flow's extraction reads the worst clk_core setup ends at SS 5 to 16 ps
# worse than sign-off's, so 5 ps in the flow keeps sign-off above 10 ps.
set routed_setup_margin 5
set routed_repair_rounds 3
