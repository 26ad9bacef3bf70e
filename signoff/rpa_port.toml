include = "signoff/rpa_port.limits.toml"
design = "designs/rpa_port.json"

[files]
synth = "build/synth/rpa_port/synth.v"
def = "build/layout/rpa_port/final.def"
gds = "build/layout/rpa_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpa_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpa_port/shift.sdc"]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
