# -----------------------------------------------------------------------------
# hold.tcl
# Hold closure on the routed database at sign-off corners
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(HOLD_IN).odb
source flow/corners.tcl
set round $::env(HOLD_ROUND)

# Ends under the margin at any corner are padded to a picosecond beyond it,
# which keeps sign-off's reading clear of rounding in the repair.
set hold_beyond 1

# -----------------------------------------------------------------------------
# Timing of the route
# -----------------------------------------------------------------------------
read_signoff_parasitics $::env(HOLD_IN).spef
set before [slack_by_corner]
set out [open $reports/hold_round_$round.rpt w]
dict for {corner figures} $before {
    puts $out [format "before %-8s setup %7.1f ps  hold %6.1f ps" $corner {*}$figures]
}

set worst_setup inf
set worst_hold  inf
dict for {corner figures} $before {
    set worst_setup [expr {min($worst_setup, [lindex $figures 0])}]
    set worst_hold  [expr {min($worst_hold, [lindex $figures 1])}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $out "before slew and capacitance violations $electrical"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Delay cells go into the gaps left by the fill. Routed cells keep their
# sites, and only the nets of new or resized cells are routed again.
if {$worst_hold < $hold_margin || $worst_setup < 0 || $electrical} {
    set start [dict create]
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental

    # Delay cells placed at global route can drive longer wires once routed,
    # above the slew limit at SS, so slew is mended first, with the delay
    # cells free to be sized up.
    source flow/port_cells.tcl
    puts "hold: [hold_port_buffers 1] port buffers held"
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    if {$electrical} {
        repair_design
    }
    if {$worst_setup < 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    }
    repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_beyond -hold_missed_only \
        -skip_cell_moves -skip_placing_again
    set_dont_use $dont_use_cells
    hold_port_buffers 0

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set added 0
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $start $name]} {
            if {[dict get $start $name] eq $now} continue
            incr changed
        } else {
            incr added
        }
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
    puts $out "repair: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $reports/hold_round_${round}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    set antenna_nets [check_antennas -report_file $reports/hold_round_${round}_antenna.rpt]
    puts $out "repair: $antenna_nets antenna violations"

    filler_placement $fill_cells
} else {
    puts $out "repair: none, hold met by $hold_margin ps, setup and slew met at every corner"
}
close $out
puts [exec cat $reports/hold_round_$round.rpt]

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
puts "hold: $fill_count fill cells, $empty_rows of [llength [$block getRows]] rows without fill"
if {$empty_rows} { error "$empty_rows rows hold no fill" }

# SLVT share of the logic cells, hold, clock and spare cells included
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "hold: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_share_max} {
    error [format "SLVT share %.1f %% is over %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db      $::env(HOLD_OUT).odb
write_def     $::env(HOLD_OUT).def
write_verilog $::env(HOLD_OUT).v
