# Flycatcher-DPD sign-off configuration
include = "signoff/flycatcher_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/flycatcher_dpd.v"
def = "build/final/flycatcher_dpd.def"
gds = "build/final/flycatcher_dpd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is driven only then"
