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

[[timing.port]]
name = "rx_t*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
