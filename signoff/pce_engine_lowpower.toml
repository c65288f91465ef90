include = ["signoff/pce_engine.limits.toml", "signoff/pce_engine_lowpower.sources.toml"]
design = "designs/pce_engine_lowpower.json"

[files]
synth = "build/pce_engine_lowpower/synth.v"
def = "build/pce_engine_lowpower/final.def"
gds = "build/pce_engine_lowpower/final.gds"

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

# the revision drops in for the compact partition: the same outline, pin
# shapes and pin order
[frozen]
start = "build/pce_engine_compact/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision replaces the compact partition in a chip closed on release 1.2's views"

# targets of the low-power revision, Hackmanite-PCE specification,
# Low-power revision
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.015

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.015

# power at the sustained workload; the line-rate target of 100.0 mW is the
# project's own power analysis
[[goal]]
figure = "power_mw"
max = 117.0
