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

# Inputs that the function never reads
[[allow]]
what   = "unread_input"
names  = [
    "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]",
    "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
    "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
    "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]",
]
reason = "a request is a whole line, so the byte offset req_addr[5:0] is ignored, and the only writable register bit is CONTROL bit 0, so reg_wdata[31:1] is never stored"
