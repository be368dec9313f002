# CROSSING PROOF
# The check target runs the receiver without its delay flops and the receiver
# without its hold after release, which must fail, and the receiver without its
# delay flops but with exact synchronizers, which must pass. For the display FIFO
# it runs a read side that ignores the core reset level and reset levels whose
# first stage may be two edges late, which must both fail, the second also in the
# unbounded reset tasks.
SBY ?= sby
FORMAL_WORK ?= $(CURDIR)/build/formal

.PHONY: crossing-proof crossing-proof-check

crossing-proof:
	@command -v $(SBY) >/dev/null || { echo "crossing-proof: $(SBY) not found" >&2; exit 1; }
	mkdir -p $(FORMAL_WORK)
	cd formal && $(SBY) -f -j 4 --prefix $(FORMAL_WORK)/toggle_crossing toggle_crossing.sby start done start_cover done_cover
	cd formal && $(SBY) -f -j 4 --prefix $(FORMAL_WORK)/display_fifo_crossing display_fifo_crossing.sby \
	  fast_resets fast_beats slow_resets slow_beats fast_cover slow_cover fast_reach slow_reach

crossing-proof-check:
	@command -v $(SBY) >/dev/null || { echo "crossing-proof-check: $(SBY) not found" >&2; exit 1; }
	mkdir -p $(FORMAL_WORK)
	cd formal && $(SBY) -f -j 4 --prefix $(FORMAL_WORK)/toggle_crossing toggle_crossing.sby undelayed undelayed_exact unheld short_hold
	cd formal && $(SBY) -f -j 4 --prefix $(FORMAL_WORK)/display_fifo_crossing display_fifo_crossing.sby \
	  ignored_level late_level reach_late
