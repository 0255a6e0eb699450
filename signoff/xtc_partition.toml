include = "signoff/xtc_partition.limits.toml"
design = "designs/xtc_partition.json"

[files]
synth = "build/xtc_partition/synth.v"
def = "build/xtc_partition/final.def"
gds = "build/xtc_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xtc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_partition.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after placement"

# PORT BUDGETS OF THE PARTITION
# Derived from the top's timing in the constraints note (doc/constraints.rst).
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.08, 0.92]
against = "pin"

[[timing.port]]
name = "row_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "halo_*_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "halo_*_out*"
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "set_ready"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "set_sof"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.08, 0.92]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_set_fifo.write_gray", "u_set_fifo.read_gray"]
reason = "Gray pointers of the set FIFO, one bit changing per step, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_config.request", "u_part_config.acknowledge"]
reason = "dark-offset handshake: request and acknowledge are levels that change only after the other side has seen the last change"

[[crossing]]
scheme = "synchroniser"
from = ["pcfg_enable"]
to = ["u_part_config.u_enable_sync.meta"]
reason = "group enable, a level from the register file that is held between writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_config.pix_up"]
to = ["u_part_config.u_pix_up_sync.meta"]
reason = "pix-up status, a level that rises once the pix domain leaves reset"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset.u_sync.meta"]
modes = ["func"]
reason = "asynchronous pix reset pin, synchronized in pix_clk before any register uses it"

[[crossing]]
scheme = "reset"
from = ["core_rst_sync_n"]
to = ["u_core_reset_pix.u_sync.meta"]
modes = ["func"]
reason = "core reset, synchronized once more into pix_clk for the pix side of the FIFO and offsets"

[[crossing]]
scheme = "qualified"
from = ["u_set_fifo.g_entry*.word"]
to = ["u_set_fifo.set_sof", "u_window.set_pixels"]
reason = "FIFO words, read in core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["pcfg_we", "pcfg_beam", "pcfg_wdata"]
to = ["u_part_config.offsets", "u_part_config.read_hold"]
reason = "held by the core side, with no reset, from the request until the next access starts, at least 40 ns later after a core reset, by when a running pix_clk has served this one; taken in pix_clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_part_config.read_hold"]
to = ["u_part_config.pcfg_rdata"]
reason = "read data held while the acknowledge is high, and taken in core_clk under the synchronized acknowledge"

# POWER
# Activity of the workload run's throughput window
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

