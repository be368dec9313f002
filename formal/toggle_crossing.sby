[tasks]
start prove start_timing
done prove done_timing
start_cover cover start_timing
done_cover cover done_timing
undelayed bmc start_timing
undelayed_exact prove start_timing
unheld bmc done_timing
short_hold bmc done_timing

[options]
prove: mode prove
start: depth 60
done: depth 20
undelayed_exact: depth 60
cover: mode cover
cover: depth 60
bmc: mode bmc
bmc: depth 60
undelayed: expect fail
unheld: expect fail
short_hold: expect fail

[engines]
smtbmc yices

[script]
read_slang -f parameters.f --top toggle_crossing_harness toggle_crossing_harness.sv toggle_receiver.sv level_receiver.sv synchronizer.sv
prep -top toggle_crossing_harness

[file parameters.f]
start_timing: -G EDGE_GAP_MIN=4 -G EDGE_GAP_MAX=6 -G PEER_RESET=40 -G OWN_RESET=15
done_timing: -G PEER_RESET=3 -G OWN_RESET=8 -G FLIP_SPACING=2 -G QUIET_CYCLES=2
unheld: -G UNHELD=1
short_hold: -G RELEASE_CYCLES=1
undelayed: -G UNDELAYED=1 -G QUIET_CYCLES=12
undelayed_exact: -G UNDELAYED=1 -G METASTABLE=0

[files]
toggle_crossing_harness.sv
../rtl/toggle_receiver.sv
../rtl/level_receiver.sv
../rtl/synchronizer.sv
