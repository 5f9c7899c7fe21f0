# fdeq_lane_sixmacro limits from the specification: both coefficient pages in one macro, in a shorter outline

kind = "block"
kit = "asap7"

# planned about 52,000 placed cells at N = 64, with room for synthesis settings
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_32x46 = 2.0 }

# clk_cfg is clk_core divided by two at the top
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sample input from the distributor at the far end of the column
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# corrected output into the abutting equalizer
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# AXI4-Lite and its reset on clk_cfg
[[timing.port]]
name = ["s_axi_*", "rst_cfg_n"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# other functional ports, clocks and resets included
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload, one block per 32 cycles at N = 64
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.5

# constant sample latency of at most 184 clk_core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 184

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline of the derivative: die 247.32 x 51.03 um, the base's height, from 60% starting utilization with six macros
[[goal]]
figure = "die_area_um2"
min = 12620.3
max = 12621.1
