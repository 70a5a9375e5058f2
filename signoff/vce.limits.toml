kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 20.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "rd_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "wr_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "eng_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ntf_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist", "jtag"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_cycles_per_request"
max = 4.0

[[goal]]
figure = "bench_header_to_command_cycles"
max = 12
