# -----------------------------------------------------------------------------
# brickwork_l1d_eco.toml
# Sign-off configuration of release 2.1, the notice filter-off ECO
# -----------------------------------------------------------------------------
include = "signoff/brickwork_l1d.limits.toml"
design  = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/7_final.def"
gds   = "build/eco/7_final.gds"

# Release 2.1 changes metal and vias only. The start is release 2.0's final
# layout as make rebuilds it: the base layers, pins, outline and clock tree
# are kept, and so are the grid layers M8 and M9 with the vias to them,
# which the ECO's routing never reaches.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_02_sdfhx1_l_0"]
reason = "the notice filter-off bit is a spare flop of cluster 02 that joins clock leaf clknet_leaf_117_clk as its 17th sink"

# Hold margin left to the parent, as in release 2.0
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# A metal-only change: no cell added, removed, moved or resized, and only
# the nets that the ECO plan lists are routed again
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 41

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
    "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
    "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
    "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]",
]
reason = "a request is a whole line, so the byte offset req_addr[5:0] is ignored, and the only writable register bits are CONTROL bits 0 to 2, so reg_wdata[31:3] is never stored"

# Faults planted in a copy, each caught by one of the project's own checks
# on the ECO layout, netlist or patched sources
[[fault]]
name    = "scan chain cut"
build   = "sed -i '0,/\\.SI([^)]*)/s//.SI(scan_en)/' build/eco/7_final.v"
command = "make eco_scan_shift"
says    = "scan-shift: FAIL"
needs   = ["build/eco/7_final.v", "build/eco/spares_used.txt"]

[[fault]]
name    = "link state without reset"
patch   = "tests/cases/link_state_without_reset.patch"
command = "make eco_reset_x"
says    = "reset-x: FAIL on rtl"
needs   = ["build/eco/7_final.v"]

[[fault]]
name    = "notice forward one cycle late"
patch   = "tests/cases/late_notice_forward.patch"
build   = "make eco_synth"
command = "make eco_netlist_latency ECO_NETLIST=build/eco/1_synth.v"
says    = "bounds missed: notice visibility notice forward"
needs   = ["build/eco/1_synth.v", "build/eco/synth.sum", "build/eco/sources.sum", "build/eco/sources.done"]

[[fault]]
name    = "fast view taken from the slow corner"
build   = "cp build/eco/final/views/brickwork_l1d_func_slow.lib build/eco/final/views/brickwork_l1d_func_fast.lib"
command = "make eco_check_views"
says    = "fast delays not below the slow ones"
needs   = ["build/eco/final/views/brickwork_l1d.lef", "build/eco/final/views/brickwork_l1d.v",
           "build/eco/final/views/brickwork_l1d_func_slow.lib", "build/eco/final/views/brickwork_l1d_func_fast.lib",
           "build/eco/final/views/brickwork_l1d_shift_slow.lib", "build/eco/final/views/brickwork_l1d_shift_fast.lib",
           "build/flow/6_final.def"]

[[fault]]
name    = "data macro turned"
build   = "sed -i '/fakeram_256x64 + FIXED/{s/) FN ;/) N ;/;:a;n;ba}' build/eco/7_final.def"
command = "make check_def LAYOUT_DEF=build/eco/7_final.def SPARES_USED=build/eco/spares_used.txt"
says    = "is R0, not MY"
needs   = ["build/eco/7_final.def", "build/eco/spares_used.txt"]

[[fault]]
name    = "spare cluster removed"
build   = "python3 tests/drop_spare_cluster.py build/eco/7_final.def 5"
command = "make check_def LAYOUT_DEF=build/eco/7_final.def SPARES_USED=build/eco/spares_used.txt"
says    = "holds 0 of 26 spare cells"
needs   = ["build/eco/7_final.def", "build/eco/spares_used.txt"]
