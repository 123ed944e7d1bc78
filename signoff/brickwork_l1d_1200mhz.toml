# -----------------------------------------------------------------------------
# brickwork_l1d_1200mhz.toml
# Sign-off of the flat block at 1.2 GHz
# -----------------------------------------------------------------------------
include = "signoff/brickwork_l1d_1200mhz.limits.toml"
design  = "design_1200mhz.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Release 3.0 is a drop-in for release 2.1: a parent keeps its outline,
# ports and pins. The start holds only those, taken from the 2.1 layout.
[frozen]
start  = "signoff/release_2_1_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is laid out again from the RTL with release 2.1's function, and replaces release 2.1 in the parent unchanged"

# Hold margin left to the parent, whose flat timing reads hold inside the
# block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { clock_period_ps = "833" }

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

# Port budgets beyond the locked ones: the shift mode keeps each edge's
# budget, and every port has a driver and a load (a mid-size buffer in the
# neighbouring block, 5 fF of wire and pin)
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
    "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
    "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
    "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]",
]
reason = "a request is a whole line, so the byte offset req_addr[5:0] is ignored, and the only writable register bits are CONTROL bits 0 to 2, so reg_wdata[31:3] is never stored"

# Faults planted in a copy, each caught by one of the project's own checks
[[fault]]
name    = "scan chain cut"
build   = "sed -i '0,/\\.SI([^)]*)/s//.SI(scan_en)/' build/flow/6_final.v"
command = "make scan-shift"
says    = "scan-shift: FAIL"
needs   = ["build/flow/6_final.v"]

[[fault]]
name    = "link state without reset"
patch   = "tests/cases/link_state_without_reset.patch"
command = "make reset-x"
says    = "reset-x: FAIL on rtl"
needs   = ["build/flow/6_final.v"]

[[fault]]
name    = "notice forward one cycle late"
patch   = "tests/cases/late_notice_forward.patch"
build   = "make synth"
command = "make netlist-latency NETLIST=build/flow/1_synth.v"
says    = "bounds missed: notice visibility notice forward"
needs   = ["build/flow/1_synth.v", "build/flow/synth.sum"]

[[fault]]
name    = "fast view taken from the slow corner"
build   = "cp build/flow/views/brickwork_l1d_func_slow.lib build/flow/views/brickwork_l1d_func_fast.lib"
command = "make check_views"
says    = "fast delays not below the slow ones"
needs   = ["build/flow/views/brickwork_l1d.lef", "build/flow/views/brickwork_l1d.v",
           "build/flow/views/brickwork_l1d_func_slow.lib", "build/flow/views/brickwork_l1d_func_fast.lib",
           "build/flow/views/brickwork_l1d_shift_slow.lib", "build/flow/views/brickwork_l1d_shift_fast.lib"]

[[fault]]
name    = "data macro turned"
build   = "sed -i '/fakeram_256x64 + FIXED/{s/) FN ;/) N ;/;:a;n;ba}' build/flow/3_place.def"
command = "make check_def LAYOUT_DEF=build/flow/3_place.def"
says    = "is R0, not MY"
needs   = ["build/flow/3_place.def"]

[[fault]]
name    = "spare cluster removed"
build   = "python3 tests/drop_spare_cluster.py build/flow/3_place.def 5"
command = "make check_def LAYOUT_DEF=build/flow/3_place.def"
says    = "holds 0 of 26 spare cells"
needs   = ["build/flow/3_place.def"]

# The hold report runs on the final database as it is, without remaking it.
[[fault]]
name    = "hold report without parasitics"
build   = "rm build/flow/6_final.spef"
command = "make -o build/flow/6_final.odb hold_report"
says    = "no parasitics"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

[[fault]]
name    = "hold report at the earlier margin and corners"
patch   = "tests/cases/hold_report_earlier_margin.patch"
command = "make -o build/flow/6_final.odb hold_report_cases"
says    = "hold_report_cases: FAIL"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
