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
# with 100 ps outside the block only so that no endpoint is left unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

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
