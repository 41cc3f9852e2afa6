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

# Supply feed: the hub grid's strap crossings on a 40 um pitch, each on the net's nearest M9 strap
[power]
sources.VDD = [
    ["M9", 9.48, 20.0], ["M9", 9.48, 60.0], ["M9", 9.48, 100.0], ["M9", 9.48, 140.0], ["M9", 9.48, 180.0],
    ["M9", 52.68, 20.0], ["M9", 52.68, 60.0], ["M9", 52.68, 100.0], ["M9", 52.68, 140.0], ["M9", 52.68, 180.0],
    ["M9", 95.88, 20.0], ["M9", 95.88, 60.0], ["M9", 95.88, 100.0], ["M9", 95.88, 140.0], ["M9", 95.88, 180.0],
    ["M9", 139.08, 20.0], ["M9", 139.08, 60.0], ["M9", 139.08, 100.0], ["M9", 182.28, 20.0], ["M9", 182.28, 60.0],
    ["M9", 182.28, 100.0],
]
sources.VSS = [
    ["M9", 25.68, 20.0], ["M9", 25.68, 60.0], ["M9", 25.68, 100.0], ["M9", 25.68, 140.0], ["M9", 25.68, 180.0],
    ["M9", 68.88, 20.0], ["M9", 68.88, 60.0], ["M9", 68.88, 100.0], ["M9", 68.88, 140.0], ["M9", 68.88, 180.0],
    ["M9", 90.48, 20.0], ["M9", 90.48, 60.0], ["M9", 90.48, 100.0], ["M9", 90.48, 140.0], ["M9", 90.48, 180.0],
    ["M9", 133.68, 20.0], ["M9", 133.68, 60.0], ["M9", 133.68, 100.0], ["M9", 176.88, 20.0], ["M9", 176.88, 60.0],
    ["M9", 176.88, 100.0],
]
