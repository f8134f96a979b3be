kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift and stuck-at capture drive both clock pins at 100 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Core, test and BIST status pins
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
# Frame period beyond (L + N) S / 2 cycles, from the sustained workload
[[goal]]
figure = "frame_overhead_cycles"
value = "bench_frame_cycles - (bench_frame_lines + bench_oversampling) * bench_line_samples / 2"
max = 0

# March C- on all macros, core cycles from the start command to done
[[goal]]
figure = "bench_bist_cycles"
max = 6000

# Outline fixed at RTL freeze: 2:1 rectangle at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 53890
max = 53905

[[goal]]
figure = "die_width_um"
min = 328.30
max = 328.34

[[goal]]
figure = "die_height_um"
min = 164.14
max = 164.18
