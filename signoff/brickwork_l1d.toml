# -----------------------------------------------------------------------------
# brickwork_l1d.toml
# Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/brickwork_l1d.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

# Port budgets beyond the locked ones: req_ready is held to the west budget,
# the shift mode keeps each edge's budget, and every port has a driver and a
# load (a mid-size buffer in the neighbouring block, 5 fF of wire and pin)
[[timing.port]]
name      = "req_ready"
modes     = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "l2_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ntc_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
