kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power at 1.1 GHz: the 1 GHz estimates scaled by frequency
[power]
macro_mw = { fakeram_256x128 = 3.3, fakeram_256x64 = 1.98, fakeregfile_128x64 = 1.1 }

# Faster bin: clk_core at 1.1 GHz; port delays stay in absolute time
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5.0

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput at 1.1 GHz: 3.5 Gpixel/s at 1 GHz scaled by frequency
[[goal]]
figure = "bench_encode_gpixel_s"
min = 3.85

[[goal]]
figure = "bench_decode_gpixel_s"
min = 3.85

# Outline fixed at RTL freeze: die 209.088 x 133.920 um
[[goal]]
figure = "die_area_um2"
min = 28001.0
max = 28001.2
