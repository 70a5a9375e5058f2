include = ["signoff/vce.limits.toml", "signoff/power_sources.toml"]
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

# PORT BUDGETS THAT THE LOCKED LIMITS LEAVE OUT
# The used-buffer events share the notifications' budget of 450 ps (specification, ports by interface).
[[timing.port]]
name = "irq_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# In shift every clock runs at 10 ns; the functional budgets are kept, and the TAP gets 40% of the period.
[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ntf_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Drivers and loads: the neighbours' flops drive through an x4 buffer, and each output sees about
# 4 fF of wire and input; the clock ports come from the tile's x8 clock buffers.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ctrl_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_R"

# Scan ports get 40% of the clk period, as the TAP gets of tck.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
optional = true

[[timing.port]]
name = "test_mode"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
