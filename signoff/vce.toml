include = "signoff/vce.limits.toml"
design = "design.json"
patience = 6
# ctrl_clk is clk divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/vce/synth.v"
odb = "build/vce/final.odb"
gds = "build/vce/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/vce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/vce_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/vce_mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["sdc/vce_jtag.sdc"]

# MACROS
# The kit gives LEF and Liberty of all three; the simulation models are the project's, since the kit
# has none for fakeram7_64x256 and a register-file model with the wrong ports.
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# POWER
[power]
mode = "func"
workload = "test=workload"
