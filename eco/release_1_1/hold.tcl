# -----------------------------------------------------------------------------
# hold.tcl
# Timing repair and hold margin after the ECO
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set database $::env(ECO_DIR)/7_function.odb
source eco/setup.tcl

# Ends under 6 ps of hold at any corner are padded to 7 ps. A parent's flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone, so
# the margin is left in the block, and the extra picosecond keeps sign-off's
# reading of it clear of rounding in the repair.
set hold_margin 6
set hold_beyond 1

# -----------------------------------------------------------------------------
# Timing after the function step
# -----------------------------------------------------------------------------
read_signoff_parasitics $eco_dir/7_function.spef
set before [slack_by_corner]
dict for {corner figures} $before {
    puts [format "hold: before, %-7s setup %6.1f ps, hold %5.1f ps" $corner {*}$figures]
}

# -----------------------------------------------------------------------------
# Repair with new cells only
# -----------------------------------------------------------------------------
# Cells already in place keep their size and site, so repair may only add
# buffers and delay cells and size the ECO's own cells.
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[string match eco_* [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set_dont_touch [get_cells -quiet [$inst getName]]
}

remove_fillers
global_route -start_incremental

set worst_setup [sta::worst_slack -max]
if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_beyond -hold_missed_only \
    -skip_cell_moves -skip_placing_again
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set added 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $start $name]} {
        if {[dict get $start $name] eq $now} continue
        incr moved
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
if {$moved} { error "hold: $moved cells of the start moved or changed" }

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------
foreach net [dict values $touched] {
    set routed [$net getWire]
    if {$routed ne "NULL"} { odb::dbWire_destroy $routed }
}
puts "hold: $added cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

set antenna_nets [check_antennas -report_file $reports/hold_antenna.rpt]
puts "hold: $antenna_nets antenna violations"

filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db      $eco_dir/8_final.odb
write_def     $eco_dir/8_final.def
write_verilog $eco_dir/8_final.v

