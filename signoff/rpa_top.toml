include = "signoff/rpa_top.limits.toml"
design = "design.json"
patience = 4

# Early runs before the partition is routed point these at its placed view.
[vars]
partition_slow = "build/layout/rpa_port/rpa_port_SS.lib"
partition_typical = "build/layout/rpa_port/rpa_port_TT.lib"
partition_fast = "build/layout/rpa_port/rpa_port_FF.lib"

[files]
synth = "build/synth/rpa_top/synth.v"
def = "build/layout/rpa_top/final.def"
gds = "build/layout/rpa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpa_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "rpa_port"
lef = "build/layout/rpa_port/rpa_port.lef"
gds = "build/layout/rpa_port/final.gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "rx*_tready"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
