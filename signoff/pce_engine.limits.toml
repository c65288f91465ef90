# Hackmanite-PCE engine partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 21,000 cells; a ceiling of twice that
cells = 42000

# the 3% IR budget is shared: 0.75% inside the partition, 2.25% at the top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 5.0

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# near square
[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 0.9
max = 1.1

# outline at 52% utilization, fixed at RTL freeze (220.86 x 201.42 um die)
[[goal]]
figure = "die_area_um2"
min = 43600
max = 45400
