# Hackmanite-PCE top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 10,000 cells of spine logic; a ceiling of twice that
cells = 20000

# the 3% IR budget is shared: 2.25% at the top, 0.75% inside each partition
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, divided from clk
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# key interface; key_ready is held to the result budget
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# result interface
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every other port in functional mode (clock, reset, scan)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: one key per cycle, at most 18 cycles from key to result
[[goal]]
figure = "bench_keys_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# taller than wide
[[goal]]
figure = "aspect"
value = "die_height_um / die_width_um"
min = 1.01

# outline of four partitions, the spine, the bands and a channel of at most
# 12 um, fixed at RTL freeze (479.95 x 489.78 um die)
[[goal]]
figure = "die_area_um2"
max = 236000
