include = ["signoff/pce_engine.limits.toml", "signoff/pce_engine.sources.toml"]
design = "designs/pce_engine_eco.json"

[files]
synth = "build/pce_engine_eco/synth.v"
def = "build/pce_engine_eco/final.def"
gds = "build/pce_engine_eco/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pce_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_engine.shift.sdc"]

# memories
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# port budgets of the partition, one set for all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# power from the sustained stream of the top's workload run
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# the frozen routed partition is the start of the ECO
[frozen]
start = "build/pce_engine/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "the parity ECO adds cells in the bank channels of the frozen routed partition and moves no frozen cell, macro, pin or edge"

# ECO targets: the cells added stay within the budget of the Hackmanite-PCE specification, Parity ECO
[[goal]]
figure = "cells_added"
max = 2100

# ECO target: the partition's power within the budget of the Hackmanite-PCE specification, Parity ECO (116.9 mW frozen, 2.5 mW added)
[[goal]]
figure = "power_mw"
max = 119.4
