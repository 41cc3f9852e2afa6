# Vetluga-CMUX sign-off configuration
include = "signoff/cmux.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cmux.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cmux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmux_shift.sdc"]

# SRAMs with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
