# -----------------------------------------------------------------------------
# setup.tcl
# Kit, design and constraints for a layout stage
# -----------------------------------------------------------------------------
# The stage sets either netlist or database before sourcing this file.

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set sdc_file constraints/func.sdc

# -----------------------------------------------------------------------------
# Liberty at both corners
# -----------------------------------------------------------------------------
# The macros have a typical view only, which serves both corners.
define_corners {*}$layout_corners
foreach corner $layout_corners {
    foreach lib [concat $corner_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {[info exists netlist]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $design
} else {
    read_db $database
}

read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Wire estimates
# -----------------------------------------------------------------------------
source $rc_script

# The platform leaves M8 and M9 without resistance, which the grid carries.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
