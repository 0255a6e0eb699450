include = "signoff/placitas_xtc.limits.toml"
design = "designs/placitas_xtc.json"
patience = 3

[files]
synth = "build/placitas_xtc/synth.v"
def = "build/placitas_xtc/final.def"
gds = "build/placitas_xtc/final.gds"

# POWER FEED
# The chip's grid above M7 reaches this block at its bumps, taken here one
# for each rail every 50 um in both directions, with the VSS bumps halfway
# between the VDD bumps along x. Each feed point is the M7 strap of its net
# nearest to a bump.
[power]
sources.VDD = [
  ["M7", 24.352, 25.0], ["M7", 72.952, 25.0], ["M7", 126.952, 25.0], ["M7", 175.552, 25.0], ["M7", 224.152, 25.0], ["M7", 272.752, 25.0],
  ["M7", 24.352, 75.0], ["M7", 72.952, 75.0], ["M7", 126.952, 75.0], ["M7", 175.552, 75.0], ["M7", 224.152, 75.0], ["M7", 272.752, 75.0],
  ["M7", 24.352, 125.0], ["M7", 72.952, 125.0], ["M7", 126.952, 125.0], ["M7", 175.552, 125.0], ["M7", 224.152, 125.0], ["M7", 272.752, 125.0],
  ["M7", 24.352, 175.0], ["M7", 72.952, 175.0], ["M7", 126.952, 175.0], ["M7", 175.552, 175.0], ["M7", 224.152, 175.0], ["M7", 272.752, 175.0],
]
sources.VSS = [
  ["M7", 50.68, 25.0], ["M7", 99.28, 25.0], ["M7", 147.88, 25.0], ["M7", 201.88, 25.0], ["M7", 250.48, 25.0], ["M7", 299.08, 25.0],
  ["M7", 50.68, 75.0], ["M7", 99.28, 75.0], ["M7", 147.88, 75.0], ["M7", 201.88, 75.0], ["M7", 250.48, 75.0], ["M7", 299.08, 75.0],
  ["M7", 50.68, 125.0], ["M7", 99.28, 125.0], ["M7", 147.88, 125.0], ["M7", 201.88, 125.0], ["M7", 250.48, 125.0], ["M7", 299.08, 125.0],
  ["M7", 50.68, 175.0], ["M7", 99.28, 175.0], ["M7", 147.88, 175.0], ["M7", 201.88, 175.0], ["M7", 250.48, 175.0], ["M7", 299.08, 175.0],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/placitas_xtc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/placitas_xtc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xtc_partition"
lef = "build/xtc_partition/views/xtc_partition.lef"
gds = "build/xtc_partition/final.gds"
lib = { slow = "build/xtc_partition/views/xtc_partition_ss.lib", fast = "build/xtc_partition/views/xtc_partition_ff.lib", typical = "build/xtc_partition/views/xtc_partition_tt.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after placement"

# SCAN PORT BUDGETS, AND DRIVERS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# In shift mode the functional ports keep their windows, from the mean arrival
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.1, 0.9]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "pixel*"
modes = ["shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# COVERAGE
[[coverage.exclude]]
module = "frame_ctrl"
text = ["age[group] != '1"]
reason = "every pass start clears the ages, and a head held for 35 cycles is dropped, ends a lost frame or starts a frame-start pass within a few cycles, so an age never reaches 63"

[[coverage.exclude]]
module = "part_config"
text = ["end else if (pcfg_start) begin"]
reason = "the next offset access starts at least four reg_clk cycles after the last one ends, long after its acknowledge has returned (two pix_clk and two core_clk cycles), so a start never meets a busy handshake"

[[coverage.exclude]]
module = "reg_file"
text = ["default: begin"]
reason = "after reset no input leads the access state to its two unused codes"

[[coverage.exclude]]
module = "reg_port"
text = ["default: begin"]
reason = "after reset no input leads either handshake state to its unused code"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level", "u_reg_port.req_level"]
reason = "register port handshake: request and acknowledge are levels that change only after the other side has seen the last change"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_rst_core.u_sync.meta", "u_reg_rst_sync.u_sync.meta"]
reason = "the register port's reset pin, synchronized in reg_clk and, for the core side of the port, in core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_sync.meta", "u_reg_port.u_core_rst_reg.u_sync.meta"]
reason = "the core reset pin, synchronized in core_clk and, so that the port holds requests while the core is in reset, in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_reg_port.acc_we", "u_reg_port.acc_addr", "u_reg_port.acc_wdata"]
reason = "held by the reg_clk side from the request until the acknowledge, and taken in core_clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.cfg_rdata"]
reason = "read data held while the acknowledge is high, and taken in reg_clk under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_reg_file.pcfg_we", "u_reg_file.pcfg_beam", "u_reg_file.pcfg_wdata", "u_reg_file.group_en"]
to = ["u_part*.pcfg_we", "u_part*.pcfg_beam", "u_part*.pcfg_wdata", "u_part*.pcfg_enable"]
reason = "dark-offset access and group enable: the partition takes them in pix_clk behind its own handshake and level synchronizer, which its own sign-off run checks"

[[crossing]]
scheme = "other"
from = ["pix_rst*_n", "core_rst_tree_n"]
to = ["u_part*.pix_rst_n", "u_part*.core_rst_sync_n"]
reason = "the pix reset pin and the registered core reset reach each partition, which synchronizes them into pix_clk itself, as its own sign-off run checks"
