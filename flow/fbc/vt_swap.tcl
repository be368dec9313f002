# THRESHOLD-VOLTAGE SWAP
# Each cell that is free to change goes to the highest threshold voltage of the
# same function and drive that keeps every path through it above the floors.
# Cells on one path share its slack, so the passes go one step at a time: every
# SLVT cell first tries LVT, and then every LVT cell, those of the first pass
# included, tries RVT. A step from SLVT to LVT takes about a sixth of an SLVT
# cell's leakage for about half the delay of a step to RVT, so on a shared path
# it saves more for each picosecond. Within a pass the cells with the most setup
# slack go first.
set swap_passes {{SL L} {L R}}

# The swap recovers leakage on the routed layout where the idle-power ratio at SS
# needs it, timed on the hold stage's extraction. Sign-off must read every setup
# end at SS at 10 ps or more. The flow's extraction and timer read release 2.0's
# worst clk_core ends up to 4.9 ps better than sign-off, and with a floor of
# 15 ps sign-off read axi_rdata[126] into its port register at +10.0 ps, 5.0 ps
# below this session, because the two timers refer the port budgets to other
# registers. The setup floor is therefore 20 ps.
set swap_setup_floor 20

# Hold at FF keeps the hold stage's 15 ps, which sign-off reads as 10 ps or more.
set swap_hold_floor 15

# KEPT CELLS
# The clock network is found by the timer (every cell with a clock on its
# output), so that its insertion and skew stay as built. Synchronizer flops keep
# their cell, because their settling time was judged with it, and the lockup
# latches keep theirs, because the shift-mode hold across clock ports depends
# on them. Macros have one threshold voltage.
set swap_kept_patterns {*.stage1* *.stage2* scan_lockup_*}
