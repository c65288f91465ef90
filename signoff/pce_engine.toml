include = "signoff/pce_engine.limits.toml"
design = "designs/pce_engine.json"

[files]
synth = "build/pce_engine/synth.v"
def = "build/pce_engine/final.def"
gds = "build/pce_engine/final.gds"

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
