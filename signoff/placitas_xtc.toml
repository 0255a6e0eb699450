include = "signoff/placitas_xtc.limits.toml"
design = "designs/placitas_xtc.json"
patience = 3

[files]
synth = "build/placitas_xtc/synth.v"
def = "build/placitas_xtc/final.def"
gds = "build/placitas_xtc/final.gds"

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
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
