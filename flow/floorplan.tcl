# -----------------------------------------------------------------------------
# floorplan.tcl
# Die, core and rows from the data flow
# -----------------------------------------------------------------------------

set netlist $::env(FLOW_DIR)/1_synth.v
source flow/setup.tcl

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros, taps and pins
# -----------------------------------------------------------------------------
source flow/macros.tcl

# Rows stop short of each macro by the keep-out, and taps stand in every row.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

source flow/pins.tcl

# -----------------------------------------------------------------------------
# Power grid and scan flops
# -----------------------------------------------------------------------------
source flow/pdn.tcl

# The cells are not placed yet, so this drop is the macros' load alone, the
# densest on the block, fed over the whole M9 grid as the block pins are.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists macro_power($master)]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
    }
}
foreach supply {VDD VSS} {
    analyze_power_grid -net $supply -corner slow -source_type FULL
}

source flow/scan.tcl
swap_scan_flops

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
report_design_area
write_db  $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
