[tasks]
fast_resets bmc fast_timing resets
fast_beats bmc fast_timing beats
slow_resets bmc slow_timing resets
slow_beats bmc slow_timing beats
fast_cover cover fast_timing
slow_cover cover slow_timing
ignored_level bmc fast_timing beats
late_level bmc slow_timing beats
fast_reach reach fast_timing
slow_reach reach slow_timing
reach_late reach slow_timing

[options]
bmc: mode bmc
resets: depth 32
beats: depth 23
cover: mode cover
cover: depth 24
ignored_level: expect fail
late_level: expect fail
reach: mode prove
reach_late: expect fail

[engines]
bmc: abc bmc3
cover: smtbmc yices
reach: abc pdr

[script]
read_slang -f parameters.f --top display_fifo_crossing_harness display_fifo_crossing_harness.sv display_fifo.sv synchronizer.sv
prep -top display_fifo_crossing_harness
flatten
# The unbounded tasks prove the reset properties alone, and leave the RTL's
# storage check to the bounded ones.
reach: chformal -assert -remove a:src=display_fifo.sv*
cutpoint w:u_fifo.u_write_pointer_sync.stage1 w:u_fifo.u_read_pointer_sync.stage1 w:u_fifo.u_core_reset_level.stage1 w:u_fifo.u_disp_reset_level.stage1
async2sync t:$check
formalff -declockgate
prep -top display_fifo_crossing_harness

[file parameters.f]
fast_timing: -G CORE_PERIOD=4000 -G CORE_RESET_EDGES=15
slow_timing: -G CORE_PERIOD=3636 -G CORE_RESET_EDGES=16
resets: -G CHECK_BEATS=0
beats: -G CHECK_RESETS=0
ignored_level: -G IGNORE_CORE_LEVEL=1
late_level: -G LEVEL_TWO_LATE=1
reach: -G CHECK_BEATS=0 -G CHECK_PROGRESS=0
reach_late: -G LEVEL_TWO_LATE=1

[files]
display_fifo_crossing_harness.sv
../rtl/display_fifo.sv
../rtl/synchronizer.sv
