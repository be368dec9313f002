include = "signoff/fbc.limits.toml"
design = "design.json"

# The swap changes no logic, so the synthesized netlist stays release 1.0's.
[files]
synth = "build/fbc/synth/fbc.v"
def = "build/fbc/vt_swap/fbc.def"
gds = "build/fbc/vt_swap/fbc.gds"

# FROZEN
# The swap starts from release 1.0's finish database and may change cell masters
# only. Ports, pins and outline are the chip's contract, the logic and clock tree
# were signed off as they stand, and every cell stays in its place with the same
# wires, vias and fill, since the threshold-voltage variants of a cell share its
# footprint and pins.
[frozen]
start = "build/fbc/finish/fbc.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a threshold-voltage swap on the routed layout of release 1.0, which moves and reroutes nothing"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

# MACRO MODELS
# The line-buffer model reports its writes to the testbench package for the decode latency monitor.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock port to the next; they drive only scan inputs"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst", "axi_wstrb"]
reason = "fixed by the interface: HRESP is always OKAY, every AXI burst is INCR of 16-byte beats with all strobes set (Thetford-FBC interface, sections AXI4 master and AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "axi_bid"]
reason = "the register file takes word accesses only, so HADDR[1:0] and HSIZE are ignored, and SEQ counts as NONSEQ, so HTRANS[1] alone marks a transfer; B responses are counted without their ID (Thetford-FBC interface, sections AXI4 master and AHB-Lite slave)"

# PORTS
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 2.0]

# In function mode the scan ports carry nothing. They are timed against clk_core
# with half a period only so that no endpoint is left unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_disp_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the asynchronous clears of its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_file.start_toggle", "u_control.u_encode_sequencer.done_toggle", "u_control.u_decode_sequencer.done_toggle", "u_control.u_error_sender.toggle"]
reason = "start, done and error toggles, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_encode_sequencer.job_accepted", "u_control.u_decode_sequencer.job_accepted", "u_core_reset_sync.stage2", "u_disp_reset_sync.stage2", "u_fab_reset_sync.stage2"]
reason = "job and peer reset levels, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.start_count"]
reason = "two-bit Gray start count of each direction, one bit changing at a time, into a two-flop synchronizer of clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_display_fifo.write_gray", "u_display_fifo.read_gray"]
reason = "Gray-coded display FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_file.encode_launch", "u_control.u_register_file.decode_launch"]
reason = "descriptors held in the launch registers, taken by the core with the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_last_words"]
reason = "word count held from before the encode done toggle, taken by the fab side with the synchronized toggle"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_*"]
to = ["scan_out*"]
reason = "scan_out carries no function data while scan_en is 0, and the chain ends are placed by location, so one may sit on any clock"

# TARGETS OF THE SWAP
# Release 1.0's figures from its whole sign-off run stand beside each bound.
# Leakage, idle and busy power and the clock report are judged against release
# 1.0's build by scripts/vt_swap_targets.py (make vt-swap-targets).
# Nothing is added, removed, moved or rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"

# Setup at SS no worse than release 1.0's worst end (+8.897 ps), and hold at FF
# 10 ps or more in both modes (release 1.0: +12.2 ps in each)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.008897

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# No clock cell changes, so latency, skew and each clock's mean arrival stay
# within 1 ps of release 1.0's (latency 279.4 ps, skew 77.9 ps, port skew 34.8 ps)
[[goal]]
figure = "clock_latency_ns"
min = 0.2783522
max = 0.2803522

[[goal]]
figure = "clock_skew_ns"
min = 0.076912
max = 0.078912

[[goal]]
figure = "port_skew_ns"
min = 0.0337698
max = 0.0357698

# Each clock's arrival at its sinks by mode and corner, within 1 ps of release 1.0's
[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.1579123
max = 0.1599123

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.2673172
max = 0.2693172

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.1972822
max = 0.1992822

[[goal]]
figure = "clock_arrival_clk_disp_func_FF_ns"
min = 0.1678646
max = 0.1698646

[[goal]]
figure = "clock_arrival_clk_disp_func_SS_ns"
min = 0.2783522
max = 0.2803522

[[goal]]
figure = "clock_arrival_clk_disp_func_TT_ns"
min = 0.2076651
max = 0.2096651

[[goal]]
figure = "clock_arrival_clk_fab_func_FF_ns"
min = 0.1585167
max = 0.1605167

[[goal]]
figure = "clock_arrival_clk_fab_func_SS_ns"
min = 0.2640327
max = 0.2660327

[[goal]]
figure = "clock_arrival_clk_fab_func_TT_ns"
min = 0.1966437
max = 0.1986437

[[goal]]
figure = "clock_arrival_scan_clk_shift_FF_ns"
min = 0.1581525
max = 0.1601525

[[goal]]
figure = "clock_arrival_scan_clk_shift_SS_ns"
min = 0.2673533
max = 0.2693533

[[goal]]
figure = "clock_arrival_scan_clk_shift_TT_ns"
min = 0.1974588
max = 0.1994588
