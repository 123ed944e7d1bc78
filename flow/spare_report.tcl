# -----------------------------------------------------------------------------
# spare_report.tcl
# Spare cells with master, location and nearest unit
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/6_final.odb
source flow/setup.tcl
source flow/spare_sites.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Unit cells in buckets of 5 um
# -----------------------------------------------------------------------------
set bucket [expr {5.0 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq "top"} continue
    lassign [$inst getLocation] x y
    lappend cells([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $x $y $unit]
}

proc nearest_unit {x y} {
    global cells bucket
    set column [expr {int($x / $bucket)}]
    set row    [expr {int($y / $bucket)}]
    for {set ring 0} {$ring < 40} {incr ring} {
        set best inf
        set unit ""
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {![info exists cells($i,$j)]} continue
                foreach cell $cells($i,$j) {
                    set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
                    if {$distance < $best} { set best $distance; set unit [lindex $cell 2] }
                }
            }
        }
        # A hit in ring k is exact once the ring beyond it is searched too.
        if {$unit ne "" && $best <= $ring * $bucket} { return [list $unit $best] }
    }
    return [list none inf]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set clusters [spare_cells $block]
if {![dict size $clusters]} { error "spare_report: no spare cells in $flow_dir/6_final.def" }

# A metal-only ECO lists the spares that it wired, with their function.
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
    set listing [open $::env(SPARES_USED)]
    foreach line [split [read $listing] "\n"] {
        if {$line ne ""} { dict set used [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 2] }
    }
    close $listing
}

set report [open $::env(SPARE_REPORT) w]
puts $report "# Spare cells of brickwork_l1d, written by flow/spare_report.tcl from $flow_dir/6_final.def"
puts $report "# Locations are the lower-left corners in um. Gates and ties are dont_touch in the database."
puts $report "# The nearest unit is that of the nearest register, since the flat netlist names no gate by unit."
puts $report [format "%-26s %-22s %9s %9s  %-18s %8s  %s" cell master x_um y_um nearest_unit unit_um use]
set by_master [dict create]
set used_by_cluster [dict create]
set total 0
foreach cluster [lsort -integer [dict keys $clusters]] {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        lassign [nearest_unit $x $y] unit distance
        set use [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : "free"}]
        if {$master eq $spare_tie} { set use tie }
        puts $report [format "%-26s %-22s %9.3f %9.3f  %-18s %8.1f  %s" \
            [$inst getName] $master [expr {$x / $dbu}] [expr {$y / $dbu}] $unit [expr {$distance / $dbu}] $use]
        if {$use ni {free tie}} { dict incr used_by_cluster $cluster }
        dict incr by_master $master
        incr total
    }
}
# -----------------------------------------------------------------------------
# Ungated clock leaves for the spare flops
# -----------------------------------------------------------------------------
# A spare flop must join a leaf of the ungated tree, reached from the clock
# port through buffers alone. A leaf behind a clock gate would load the new
# bit only while that gate is enabled.
set ungated {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend ungated $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
    }
}
set leaves {}
foreach net $ungated {
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend sinks $inst }
    }
    if {[llength $sinks] && $driver ne ""} { lappend leaves [list $net $driver $sinks] }
}
if {![llength $leaves]} { error "spare_report: no ungated clock leaf found" }

proc leaf_arrival {driver} {
    set pin [get_pins [$driver getName]/Y]
    with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "spare_report: no clock arrival at [$driver getName]/Y"
    }
    return $late
}

puts $report ""
puts $report "# Spare flops with the nearest leaf of the ungated clock tree: the distance"
puts $report "# to its nearest sink and the leaf's late arrival at SS"
puts $report [format "%-26s %-30s %7s %9s %6s" cell leaf_net sink_um arrival_ps sinks]
foreach cluster [lsort -integer [dict keys $clusters]] {
    foreach inst [dict get $clusters $cluster] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set best inf
        foreach leaf $leaves {
            foreach sink [lindex $leaf 2] {
                lassign [$sink getLocation] sink_x sink_y
                set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
                if {$distance < $best} { set best $distance; set nearest $leaf }
            }
        }
        lassign $nearest net driver sinks
        puts $report [format "%-26s %-30s %7.1f %9.1f %6d" [$inst getName] [$net getName] \
            [expr {$best / $dbu}] [leaf_arrival $driver] [llength $sinks]]
    }
}

puts $report ""
puts $report "# Count by master"
dict for {master count} $by_master {
    puts $report [format "%-22s %5d" $master $count]
}
puts $report [format "%-22s %5d" total $total]

puts $report ""
puts $report "# Spares used by a metal-only ECO, by cluster, and those left (ties aside)"
set used_total 0
set gates_total 0
foreach cluster [lsort -integer [dict keys $clusters]] {
    set gates 0
    foreach inst [dict get $clusters $cluster] {
        if {[[$inst getMaster] getName] ne $spare_tie} { incr gates }
    }
    set taken [expr {[dict exists $used_by_cluster $cluster] ? [dict get $used_by_cluster $cluster] : 0}]
    incr used_total $taken
    incr gates_total $gates
    puts $report [format "cluster %02d  used %3d  left %3d" $cluster $taken [expr {$gates - $taken}]]
}
puts $report [format "all         used %3d  left %3d" $used_total [expr {$gates_total - $used_total}]]
close $report
puts "spare_report: $total cells in [dict size $clusters] clusters, written to $::env(SPARE_REPORT)"
