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

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the one lockup latch of the scan chains, where a chain passes from the ctrl_clk flops to the clk flops"

[[allow]]
what = "constant_output"
names = ["rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_araddr[4]", "rd_araddr[5]",
         "wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]"]
reason = "every read and write starts on a 64-byte line, and the write strobes select the bytes"

[[allow]]
what = "constant_output"
names = ["rd_arsize", "rd_arburst", "rd_arlock", "rd_arcache", "rd_arprot", "rd_arqos",
         "wr_awsize", "wr_awburst", "wr_awlock", "wr_awcache", "wr_awprot", "wr_awqos"]
reason = "fixed AXI4 attributes of both masters: 64-byte beats, INCR, normal access, no QoS (interface specification, AXI4 read and write masters)"

[[allow]]
what = "constant_output"
names = ["wr_awlen[1]", "wr_awlen[2]", "wr_awlen[3]", "wr_awlen[4]", "wr_awlen[5]", "wr_awlen[6]", "wr_awlen[7]"]
reason = "every write is one beat or two, so only bit 0 of the length varies"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the control port answers OKAY or SLVERR only, which differ in bit 1"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "control registers are 32-bit words at word-aligned addresses"

[[allow]]
what = "unread_input"
names = ["eng_cpl_data[25]", "eng_cpl_data[26]", "eng_cpl_data[27]", "eng_cpl_data[28]", "eng_cpl_data[29]",
         "eng_cpl_data[30]", "eng_cpl_data[31]", "eng_cpl_data[32]", "eng_cpl_data[33]", "eng_cpl_data[34]",
         "eng_cpl_data[35]", "eng_cpl_data[36]", "eng_cpl_data[37]", "eng_cpl_data[38]", "eng_cpl_data[39]",
         "eng_cpl_data[40]", "eng_cpl_data[41]", "eng_cpl_data[42]", "eng_cpl_data[43]", "eng_cpl_data[44]",
         "eng_cpl_data[45]", "eng_cpl_data[46]", "eng_cpl_data[47]", "eng_cpl_data[48]", "eng_cpl_data[49]",
         "eng_cpl_data[50]", "eng_cpl_data[51]", "eng_cpl_data[52]", "eng_cpl_data[53]", "eng_cpl_data[54]",
         "eng_cpl_data[55]", "eng_cpl_data[56]", "eng_cpl_data[57]", "eng_cpl_data[58]", "eng_cpl_data[59]",
         "eng_cpl_data[60]", "eng_cpl_data[61]", "eng_cpl_data[62]", "eng_cpl_data[63]"]
reason = "reserved bits of the engine completion (interface specification, completion format)"

[[allow]]
what = "unread_input"
names = ["wr_bresp[0]"]
reason = "SLVERR and DECERR both set the queue's error bit, so only bit 1 of the write response is read"

# CLOCK-DOMAIN CROSSINGS
# The schemes of the specification's Clocks, resets and modes and of the TAP's status path. In
# capture, test_mode takes the resets straight from the pins, so that entry comes first there.
[[crossing]]
scheme = "other"
from = ["ctrl_rst_n", "rst_n"]
modes = ["capture"]
reason = "test_mode takes both resets straight from the pins, past their synchronizers, so that the tester applies them; it holds them static through a capture"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rd.rd_arvalid_reg", "u_wr.wr_awvalid_reg", "u_wr.wr_wvalid_reg", "u_wr.w_valid_copy[*]_reg"]
reason = "the core reset pin clears the AXI masters' valid flops at the first clk edge in reset, as AXI requires of a master in reset; the pin's rise is masked until the synchronizer's second stage releases the core, so only the assertion arrives unsynchronized, while the AXI neighbours are in reset with the same pin"

[[crossing]]
scheme = "other"
from = ["ctrl_rst_n"]
to = ["u_csr.csr_*_reg", "u_csr.csr_*[*]_reg"]
reason = "the control reset pin clears the control port's output flops at the first ctrl_clk edge in reset, as the interface specification requires of every csr_* output; the pin's rise is masked until the synchronizer's second stage releases the port, so only the assertion arrives unsynchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1_reg"]
reason = "the core reset passes the two-flop synchronizer vce_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_rst_ctrl.stage1_reg"]
reason = "the control reset passes the two-flop synchronizer vce_reset_sync"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.u_trst_sync.meta_reg"]
reason = "the TAP reset is synchronized on clk and gates the BIST start and select, so that a held trst_n returns the macros to the function with tck stopped (DR-9)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.dr_shift[*]_reg", "u_tap.ir[*]_reg", "u_tap.ir_shift[*]_reg", "u_tap.mbist_ctrl[*]_reg", "u_tap.state[*]_reg", "u_tap.tdo_reg"]
reason = "the asynchronous TRST of IEEE 1149.1 on the TAP's own flops; after its release the controller leaves Test-Logic-Reset only on a tck edge with TMS low"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl[*]_reg"]
reason = "BIST start and select pass the two-flop synchronizer u_mbist.u_tap_sync into clk, and a start is taken on start and select together"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy_reg", "u_mbist.done_reg"]
gated_by = ["u_tap.state[*]_reg"]
reason = "BIST busy and done pass the two-flop synchronizer u_tap.u_status_sync into tck, which Test-Logic-Reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_cmdq_cipher.ram.bist_fail_reg", "u_cmdq_digest.ram.bist_fail_reg", "u_merge.context.bist_fail_reg", "u_merge.status0.bist_fail_reg", "u_merge.status1.bist_fail_reg", "u_qctx.ram.bist_fail_reg", "u_session.bank*.bist_fail_reg"]
to = ["u_tap.dr_shift[*]_reg"]
reason = "the fail bits change only in a run, from its start on, and a core reset leaves them; the TAP captures them only while the synchronized done is set, which falls within two tck edges of a start, and after the MBIST_CTRL update that starts a run the TAP needs at least eleven tck edges to load MBIST_STATUS and capture it"
