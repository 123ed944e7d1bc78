# -----------------------------------------------------------------------------
# spare_report.tcl
# Spare cells, their clock leaves and the port delay groups
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/6_final.odb
source flow/corners.tcl
source flow/spare_sites.tcl
read_signoff_parasitics $flow_dir/6_final.spef $sdc_file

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
set delay_groups [delay_cells $block]
if {![dict size $clusters]} { error "spare_report: no spare cells in $flow_dir/6_final.def" }
set record [read_spare_record]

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

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------
puts $report ""
puts $report "# Cluster sites from global placement: density-weighted centre of the region's"
puts $report "# cells, off the macros; a gates cluster has no ungated register within reach."
puts $report [format "%-8s %9s %9s  %-7s %-6s" cluster x_um y_um region kind]
dict for {cluster fields} [dict get $record cluster] {
    lassign $fields x y kind region
    puts $report [format "%02d       %9.1f %9.1f  %-7s %-6s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $region $kind]
}
puts $report ""
puts $report "# Delay groups: each at the port register that covers most others within"
puts $report [format "# %.0f um, with the edge of its port and the port registers it covered" $spare_delay_radius]
puts $report [format "%-8s %9s %9s  %-6s %9s" group x_um y_um edge registers]
dict for {group fields} [dict get $record delay] {
    lassign $fields x y edge registers
    puts $report [format "%02d       %9.1f %9.1f  %-6s %9d" $group [expr {$x / $dbu}] [expr {$y / $dbu}] $edge $registers]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-28s %-22s %9s %9s  %-18s %8s  %s" cell master x_um y_um nearest_unit unit_um use]
set by_master [dict create]
set used_by_group [dict create]
set total 0
foreach {kind groups} [list cluster $clusters delay $delay_groups] {
    foreach number [lsort -integer [dict keys $groups]] {
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $number]] {
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            lassign [nearest_unit $x $y] unit distance
            set use [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : "free"}]
            if {$master eq $spare_tie} { set use tie }
            puts $report [format "%-28s %-22s %9.3f %9.3f  %-18s %8.1f  %s" \
                [$inst getName] $master [expr {$x / $dbu}] [expr {$y / $dbu}] $unit [expr {$distance / $dbu}] $use]
            if {$use ni {free tie}} { dict incr used_by_group "$kind $number" }
            dict incr by_master $master
            incr total
        }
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
puts $report [format "# to its nearest sink, held to %.0f um, and the leaf's late arrival at SS" $spare_flop_reach]
puts $report [format "%-28s %-30s %7s %9s %6s" cell leaf_net sink_um arrival_ps sinks]
set distances {}
foreach cluster [lsort -integer [dict keys $clusters]] {
    foreach inst [dict get $clusters $cluster] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set best inf
        foreach leaf $leaves {
            foreach sink [lindex $leaf 2] {
                if {[string match ${spare_prefix}_* [$sink getName]]} continue
                lassign [$sink getLocation] sink_x sink_y
                set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
                if {$distance < $best} { set best $distance; set nearest $leaf }
            }
        }
        lassign $nearest net driver sinks
        lappend distances [expr {$best / $dbu}]
        puts $report [format "%-28s %-30s %7.1f %9.1f %6d" [$inst getName] [$net getName] \
            [expr {$best / $dbu}] [leaf_arrival $driver] [llength $sinks]]
    }
}
set distances [lsort -real $distances]
puts $report [format "# %d spare flops: median %.1f um, worst %.1f um" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# -----------------------------------------------------------------------------
# Port registers and delay cells
# -----------------------------------------------------------------------------
# Every free spare delay cell counts, those of the clusters too.
set delays {}
foreach inst [concat {*}[dict values $clusters] {*}[dict values $delay_groups]] {
    if {[[$inst getMaster] getName] ne $spare_delay_cell || [dict exists $used [$inst getName]]} continue
    lappend delays $inst
}
set delay_map [bucket_map $delays [expr {round(10 * $dbu)}]]
set by_edge [dict create]
dict for {inst edge} [port_registers $block] {
    lassign [$inst getLocation] x y
    lassign [nearest_in $delay_map $x $y [expr {100 * $dbu}]] distance cell
    dict lappend by_edge $edge [list [expr {$distance / $dbu}] [$inst getName] [expr {$cell eq "" ? "none" : [$cell getName]}]]
}
puts $report ""
puts $report "# Registers that signal inputs feed, by the edge of their port, with the"
puts $report [format "# distance to the nearest free spare delay cell, held to %.0f um" $spare_delay_reach]
puts $report [format "%-6s %9s %9s %9s  %s" edge registers median_um worst_um "worst register and its delay cell"]
foreach edge [lsort [dict keys $by_edge]] {
    set rows [lsort -real -index 0 [dict get $by_edge $edge]]
    lassign [lindex $rows end] worst register cell
    puts $report [format "%-6s %9d %9.1f %9.1f  %s %s" $edge [llength $rows] \
        [lindex $rows [expr {[llength $rows] / 2}] 0] $worst $register $cell]
}

puts $report ""
puts $report "# Count by master"
dict for {master count} $by_master {
    puts $report [format "%-22s %5d" $master $count]
}
puts $report [format "%-22s %5d" total $total]

puts $report ""
puts $report "# Spares used by a metal-only ECO, by cluster and delay group, and those"
puts $report "# left (ties aside)"
set used_total 0
set gates_total 0
foreach {kind groups} [list cluster $clusters delay $delay_groups] {
    foreach number [lsort -integer [dict keys $groups]] {
        set gates 0
        foreach inst [dict get $groups $number] {
            if {[[$inst getMaster] getName] ne $spare_tie} { incr gates }
        }
        set taken [expr {[dict exists $used_by_group "$kind $number"] ? [dict get $used_by_group "$kind $number"] : 0}]
        incr used_total $taken
        incr gates_total $gates
        puts $report [format "%-7s %02d  used %3d  left %3d" $kind $number $taken [expr {$gates - $taken}]]
    }
}
puts $report [format "all         used %3d  left %3d" $used_total [expr {$gates_total - $used_total}]]
close $report
puts "spare_report: $total cells in [dict size $clusters] clusters and [dict size $delay_groups] delay groups,\
 written to $::env(SPARE_REPORT)"
