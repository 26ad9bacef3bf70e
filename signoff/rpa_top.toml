include = "signoff/rpa_top.limits.toml"
design = "design.json"
patience = 4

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
lib = { slow = "build/layout/rpa_port/rpa_port_SS.lib", typical = "build/layout/rpa_port/rpa_port_TT.lib", fast = "build/layout/rpa_port/rpa_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
