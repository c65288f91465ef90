include = ["signoff/pce_top.limits.toml", "signoff/pce_top.sources.toml"]
design = "design.json"

[files]
synth = "build/pce_top/synth.v"
def = "build/pce_top/final.def"
gds = "build/pce_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top.shift.sdc"]

# memories and the hardened partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "pce_engine"
lef = "build/pce_engine/abstract/pce_engine.lef"
gds = "build/pce_engine/final.gds"
lib = { slow = "build/pce_engine/abstract/pce_engine_slow.lib", typical = "build/pce_engine/abstract/pce_engine_typical.lib", fast = "build/pce_engine/abstract/pce_engine_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# power from the sustained stream of the workload run
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
