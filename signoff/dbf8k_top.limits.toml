# Lammergeier-DBF 8K120 limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the top's own count of about 42,000 synthesized cells
cells = 84000

# The top's share of the 3% static IR drop, from the chip's grid to the lane blocks' supply pins
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry the chip's power grid
[routing]
top_layer = "M7"

# Macro power for IR analysis, estimates from the specification
[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram_256x64 = 0.8

# Core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Core clock, scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Stream in, from the scaler at the west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.284]

# Reset
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.355]

# Stream out, to the blender across the channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Latency, at most 18 cycles and the same in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Throughput, 8K120: a 768-column stripe line in 192 cycles, four pixels a cycle
[[goal]]
figure = "bench_line_cycles"
max = 192

[[goal]]
figure = "bench_luma_lanes"
min = 4

# Outline fixed at RTL freeze, 419.04 x 209.52 um, 2:1 at 63% utilization
[[goal]]
figure = "die_area_um2"
min = 87797
max = 87798
