# -----------------------------------------------------------------------------
# corners.tcl
# Kit, corners and database for sign-off timing
# -----------------------------------------------------------------------------
# The stage sets database before sourcing this file.

source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
if {![info exists sdc_file]} {
    set sdc_file constraints/func.sdc
}
set reports  $flow_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Liberty at every sign-off corner
# -----------------------------------------------------------------------------
# Hold is closed at the typical corner too, which sign-off also reads.
set corner_tag(typical) TT
set corner_libs(typical) {}
foreach flavour $flavours {
    foreach library {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz
                     OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib
                     SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
        lappend corner_libs(typical) $lib_dir/asap7sc7p5t_[format $library $flavour]
    }
}

set signoff_corners {slow typical fast}
define_corners {*}$signoff_corners
foreach corner $signoff_corners {
    foreach lib [concat $corner_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_db $database
read_sdc $sdc_file
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Sign-off parasitics
# -----------------------------------------------------------------------------
# One SPEF from the extraction step, read at every corner. The budgets' mean
# arrival is taken when the SDC is read, so it is read again on the wires.
# Shift paths are timed with capture paths unless a mode's SDC is given.
proc read_signoff_parasitics {spef {sdc ""}} {
    if {![file exists $spef]} { error "no parasitics $spef" }
    foreach corner $::signoff_corners {
        read_spef -corner $corner $spef
    }
    if {$sdc eq ""} {
        read_sdc $::sdc_file
        unset_case_analysis [get_ports scan_en]
    } else {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack in ps at each corner, as a dict
proc slack_by_corner {} {
    set figures {}
    foreach corner $::signoff_corners {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        dict set figures $corner [list $setup $hold]
    }
    return $figures
}
