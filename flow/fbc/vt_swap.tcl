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

# Sign-off must read every setup end at 6 ps or more at SS, because flat timing
# at the chip level reads the paths inside a block up to 6 ps worse than the
# block alone. On sign-off's own parasitics this session read release 1.0's
# register ends 0.05 to 0.9 ps worse than sign-off, and the display outputs
# 8.7 ps worse, so it needs no allowance of its own. The floor is the 10 ps
# that the hold ECO leaves at every hold end, so that the chip sees one margin.
set swap_setup_floor 10

# Hold at FF keeps the hold ECO's 10 ps. This session read release 1.0's hold
# ends within 0.2 ps of sign-off.
set swap_hold_floor 10

# KEPT CELLS
# The clock network is found by the timer (every cell with a clock on its
# output), so that its insertion and skew stay as built. Synchronizer flops keep
# their cell, because their settling time was judged with it, and the lockup
# latches keep theirs, because the shift-mode hold across clock ports depends
# on them. Macros have one threshold voltage.
set swap_kept_patterns {*.stage1* *.stage2* scan_lockup_*}
