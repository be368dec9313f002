include = ["signoff/fbc.limits.toml", "signoff/fbc_hold_recovery_stage.toml"]
design = "design.json"

# The recovery writes its own netlist, which differs from release 1.1's by
# hold buffers only.
[files]
synth = "build/fbc/hold_recovery/fbc.v"
def = "build/fbc/hold_recovery/fbc.def"
gds = "build/fbc/hold_recovery/fbc.gds"

# FROZEN
# The recovery starts from release 1.1's database (the swap's output). It may
# take out hold buffers, route their joined nets again and fill the freed sites.
# Ports, pins and outline are the chip's contract, the logic and clock tree
# were signed off as they stand, and every other cell keeps its place. The
# supply layers M8 and M9, the vias to them and V0, which the router does not
# use, keep every shape. The names of the removed buffers and the cell counts
# that the stage reported are in the included stage file, which the stage
# writes.
[frozen]
start = "build/fbc/vt_swap/fbc.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]
reason = "an ECO on the routed layout of release 1.1 that removes unneeded hold buffers and routes their nets again"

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

# TARGETS OF THE RECOVERY
# Release 1.1's figures from its whole sign-off run stand beside each bound.
# Leakage, idle and busy power, the clock report, IR drop per rail and the
# axi_awready ends are judged against release 1.1's build by
# scripts/hold_recovery_targets.py (make hold-recovery-targets).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Setup at SS 10 ps or more in function mode (release 1.1: +9.2 ps), and setup
# met at TT and FF and in shift mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# Hold at FF 10 ps or more in both modes (release 1.1: +12.2 ps in each), and
# met at SS and TT
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0

# Fewer placed cells than release 1.1's 57,324
[[goal]]
figure = "placed_cells"
max = 57323

# Static IR drop no worse than release 1.1's 1.623%
[[goal]]
figure = "ir_drop_pct"
max = 1.6228571428571323

# No clock cell changes, so latency, skew and each clock's mean arrival stay
# within 1 ps of release 1.1's (latency 279.4 ps, skew 77.9 ps, port skew 34.3 ps)
[[goal]]
figure = "clock_latency_ns"
min = 0.2783522
max = 0.2803522

[[goal]]
figure = "clock_skew_ns"
min = 0.0769120
max = 0.0789120

[[goal]]
figure = "port_skew_ns"
min = 0.0332998
max = 0.0352998

# Each clock's arrival at its sinks by mode and corner, within 1 ps of release 1.1's
[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.1579000
max = 0.1599000

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.2673002
max = 0.2693002

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.1972684
max = 0.1992684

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
min = 0.1581411
max = 0.1601411

[[goal]]
figure = "clock_arrival_scan_clk_shift_SS_ns"
min = 0.2673376
max = 0.2693376

[[goal]]
figure = "clock_arrival_scan_clk_shift_TT_ns"
min = 0.1974462
max = 0.1994462
