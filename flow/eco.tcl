# -----------------------------------------------------------------------------
# eco.tcl
# Hold ECO on the routed database, then final views
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/5_route.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $flow_dir/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X

# -----------------------------------------------------------------------------
# Timing of the route
# -----------------------------------------------------------------------------
# The port budgets' mean arrival is taken when the SDC is read, so the SDC is
# read again on extracted wires. Shift paths are repaired with capture paths.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
}
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set eco_margin 6
set routed_hold  [sta::worst_slack -min]
set routed_setup [sta::worst_slack -max]
puts [format "eco: routed worst slack, setup %.1f ps, hold %.1f ps" $routed_setup $routed_hold]

# -----------------------------------------------------------------------------
# Hold ECO
# -----------------------------------------------------------------------------
# Detailed routing takes a few ps of hold from the global route's estimate.
# Delay cells go into the gaps left by the fill, the routed cells stay where
# they are, and only the nets of new or changed cells are routed again.
if {$routed_hold < $eco_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental

    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $eco_margin -hold_missed_only
    set_dont_use $dont_use_cells

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets whose pins were added, resized or moved lose their wires.
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells new or changed, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    filler_placement $fill_cells
    global_connect

    set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
    puts "eco: $antenna_nets antenna violations after the ECO"
} else {
    puts "eco: hold met by $eco_margin ps or more, no ECO"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
global_connect
check_placement

# Every row must hold fill, or the DRC deck finds gaps in the wells.
set fill_count 0
set filled_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    incr fill_count
    dict set filled_rows [lindex [$inst getLocation] 1] 1
}
set empty_rows 0
foreach row [$block getRows] {
    if {![dict exists $filled_rows [[$row getBBox] yMin]]} { incr empty_rows }
}
puts "final: $fill_count fill cells, $empty_rows of [llength [$block getRows]] rows without fill"
if {$empty_rows} { error "$empty_rows rows hold no fill" }

# SLVT share of the logic cells, hold and clock cells included
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "final: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_share_max} {
    error [format "SLVT share %.1f %% is over %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
}

# The final figures are those of the func mode, as sign-off reads it.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_hold.rpt
foreach corner {slow fast} {
    puts "final: $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
