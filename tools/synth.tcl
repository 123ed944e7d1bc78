# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the block at the slow corner
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..

lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first and sets the units; the macros' views come last.
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers stay one for one with the RTL, so that the sign-off check against
# the RTL pairs them, and each holds its own value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Read and constrain
# -----------------------------------------------------------------------------
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v
report_results          > $out_dir/results.rpt
report_cell_usage       > $out_dir/cell_usage.rpt
report_design_area      > $out_dir/area.rpt
report_estimate         > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
set cells 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "synthesis: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_share_max} {
    error [format "SLVT share %.1f %% is over %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}
