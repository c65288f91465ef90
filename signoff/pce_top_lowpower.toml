include = ["signoff/pce_top.limits.toml", "signoff/pce_top_lowpower.sources.toml"]
design = "designs/pce_top_lowpower.json"

[files]
synth = "build/pce_top_lowpower/synth.v"
def = "build/pce_top_lowpower/final.def"
gds = "build/pce_top_lowpower/final.gds"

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
lef = "build/pce_engine_lowpower/abstract/pce_engine.lef"
gds = "build/pce_engine_lowpower/final.gds"
lib = { slow = "build/pce_engine_lowpower/abstract/pce_engine_slow.lib", typical = "build/pce_engine_lowpower/abstract/pce_engine_typical.lib", fast = "build/pce_engine_lowpower/abstract/pce_engine_fast.lib" }
report = "build/signoff/pce_engine_lowpower/report.json"

# scan
[[inserted]]
hold = { scan_en = 0, "u_engine_nw/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the spine segment of each chain is put in front of engine nw, so its scan_in pins are rewired"

# AXI4-Lite fields that the interface fixes
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "accesses are 32 bits wide and the slave ignores address bits 1:0 (Hackmanite-PCE interface, Register map)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is always 0 (Hackmanite-PCE interface, Top-level ports)"

# power from the sustained stream of the workload run
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# the parity run returns the error result for each of its 14,891 keys that
# meet a failing row, as in the ECO
[[goal]]
figure = "bench_parity_errors"
min = 14891

# the revision drops in for the compact top: the same die, ports, pin shapes
# and pin order
[frozen]
start = "build/pce_top_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision replaces the compact top in a chip closed on release 1.2's views"

# the compact derivative's die target, Hackmanite-PCE specification,
# Compact derivative
[[goal]]
figure = "die_area_um2"
max = 221000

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

# power at the sustained workload; the line-rate target of 405.0 mW is the
# project's own power analysis
[[goal]]
figure = "power_mw"
max = 473.0
