# -----------------------------------------------------------------------------
# brickwork_l1d.toml
# Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/brickwork_l1d.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/brickwork_l1d.v"
def   = "build/flow/final/brickwork_l1d.def"
gds   = "build/flow/final/brickwork_l1d.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros with the project's plain-overwrite models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
