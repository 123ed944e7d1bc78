# -----------------------------------------------------------------------------
# spare_sites.tcl
# Spare-cell sites, port registers and unit names
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------
# Registers on the ungated tree: clock pin reached from the clock port
# through buffers alone, before or after the tree is built
proc ungated_registers {block} {
    global spare_prefix
    set registers {}
    set pending [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && ![string match ${spare_prefix}_* [$inst getName]]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# Edge of the die nearest a port's first pin
proc port_edge {block bterm} {
    set die [$block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lindex [lsort -real -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0
}

# Registers that signal inputs feed: a dict of register to the edge of its
# port. The search passes buffers, inverters and delay cells freely and at
# most spare_delay_depth other gates, which covers the load multiplexers
# that synthesis puts before an enabled register.
proc port_registers {block} {
    global spare_prefix spare_delay_depth
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        if {$name eq "clk" || [string match scan_* $name]} continue
        if {![llength [$bterm getBPins]]} continue
        set edge [port_edge $block $bterm]
        set pending [list [list [$bterm getNet] 0]]
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry net gates
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ${spare_prefix}_* [$inst getName]]} continue
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $registers $inst]} {
                        dict set registers $inst $edge
                    }
                    continue
                }
                set outputs {}
                set inputs 0
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { lappend outputs [$other getNet] }
                    if {[$other isInputSignal]} { incr inputs }
                }
                set next [expr {$inputs == 1 ? $gates : $gates + 1}]
                if {$next > $spare_delay_depth} continue
                foreach output $outputs { lappend pending [list $output $next] }
            }
        }
    }
    return $registers
}

# -----------------------------------------------------------------------------
# Points by bucket
# -----------------------------------------------------------------------------
# A bucket map of cell locations answers the nearest-point queries of the
# siting and the checks without a pass over every cell.
proc bucket_map {insts size} {
    set map [dict create size $size]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend map [expr {$x / $size}],[expr {$y / $size}] [list $x $y $inst]
    }
    return $map
}

# Nearest entry within limit of a point, as {distance inst}, or {inf ""}
proc nearest_in {map x y limit} {
    set size [dict get $map size]
    set span [expr {int(ceil(double($limit) / $size))}]
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set best inf
    set found ""
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
            if {![dict exists $map $i,$j]} continue
            foreach entry [dict get $map $i,$j] {
                set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
                if {$distance < $best} { set best $distance; set found [lindex $entry 2] }
            }
        }
    }
    if {$best > $limit} { return [list inf ""] }
    return [list $best $found]
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------
# The core is cut into spare_grid regions. A region holding at least
# spare_region_cells logic cells gets one cluster at the density-weighted
# centre of its cells, moved to the nearest spot off the macros and their
# halo. A cluster holds flops only where a free spot within spare_site_shift
# of the centre lies within spare_site_reach of an ungated register, and it
# then takes the such spot nearest the centre. A site within spare_merge of an
# earlier one is dropped.
# Each site is {x y kind region} in database units, kind full or gates.
proc spare_sites {block} {
    global spare_grid spare_merge macro_halo spare_prefix spare_region_cells spare_site_reach spare_site_shift
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign $spare_grid columns rows
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]

    # Macros with their halo and half a cluster's size around them
    set clear_x [expr {round((3.0 + $macro_halo) * $dbu)}]
    set clear_y [expr {round((1.5 + $macro_halo) * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                               [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
    }
    set low_x  [expr {[$core xMin] + $clear_x}]
    set high_x [expr {[$core xMax] - $clear_x}]
    set low_y  [expr {[$core yMin] + $clear_y}]
    set high_y [expr {[$core yMax] - $clear_y}]

    # Logic cells by region, the spares aside
    set regions [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[string match ${spare_prefix}_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $pitch_x)))}]
        set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $pitch_y)))}]
        dict lappend regions $column,$row $x $y
    }
    set ungated [bucket_map [ungated_registers $block] [expr {10 * $dbu}]]
    set reach [expr {$spare_site_reach * $dbu}]
    set shift [expr {$spare_site_shift / 1.08}]

    # Search offsets on a 1.08 um step, nearest first
    set step [expr {round(1.08 * $dbu)}]
    set offsets {}
    for {set i -50} {$i <= 50} {incr i} {
        for {set j -50} {$j <= 50} {incr j} {
            lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![dict exists $regions $column,$row]} continue
            set points [dict get $regions $column,$row]
            if {[llength $points] / 2 < $spare_region_cells} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach {x y} $points {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre_x [expr {round($sum_x * 2 / [llength $points])}]
            set centre_y [expr {round($sum_y * 2 / [llength $points])}]

            set free ""
            set clocked ""
            foreach offset $offsets {
                set x [expr {$centre_x + [lindex $offset 1]}]
                set y [expr {$centre_y + [lindex $offset 2]}]
                if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
                set blocked 0
                foreach box $keepouts {
                    lassign $box x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set blocked 1; break }
                }
                if {$blocked} continue
                if {$free eq ""} { set free [list $x $y] }
                if {[lindex $offset 0] > $shift * $shift} break
                if {[lindex [nearest_in $ungated $x $y $reach] 1] ne ""} {
                    set clocked [list $x $y]
                    break
                }
            }
            if {$clocked ne ""} {
                set site [concat $clocked full]
            } elseif {$free ne ""} {
                set site [concat $free gates]
            } else {
                error "spares: no free spot near the centre of region $column,$row"
            }

            set near 0
            foreach other $sites {
                if {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1]) < $spare_merge * $dbu} {
                    set near 1
                }
            }
            if {!$near} { lappend sites [concat $site $column,$row] }
        }
    }
    return $sites
}

# -----------------------------------------------------------------------------
# Delay groups
# -----------------------------------------------------------------------------
# Port registers are covered greedily: the register with the most uncovered
# port registers within spare_delay_radius takes a group, until every one is
# covered. Each group is {x y edge registers} in database units.
proc delay_sites {block} {
    global spare_delay_radius
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {$spare_delay_radius * $dbu}]
    set registers [port_registers $block]
    set map [bucket_map [dict keys $registers] [expr {round($radius)}]]

    # Neighbours of each register within the radius, itself included
    set neighbours [dict create]
    dict for {inst edge} $registers {
        lassign [$inst getLocation] x y
        set column [expr {$x / round($radius)}]
        set row [expr {$y / round($radius)}]
        set near {}
        for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
            for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
                if {![dict exists $map $i,$j]} continue
                foreach entry [dict get $map $i,$j] {
                    if {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y) <= $radius} {
                        lappend near [lindex $entry 2]
                    }
                }
            }
        }
        dict set neighbours $inst $near
    }

    # Registers in name order, so that ties between counts resolve the same
    # way on every run
    set order [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $registers]]
    set covered [dict create]
    set groups {}
    while {[dict size $covered] < [dict size $registers]} {
        set best ""
        set best_count 0
        foreach inst $order {
            if {[dict exists $covered $inst]} continue
            set count 0
            foreach other [dict get $neighbours $inst] {
                if {![dict exists $covered $other]} { incr count }
            }
            if {$count > $best_count} { set best $inst; set best_count $count }
        }
        foreach other [dict get $neighbours $best] { dict set covered $other 1 }
        lassign [$best getLocation] x y
        lappend groups [list $x $y [dict get $registers $best] $best_count]
    }
    return $groups
}

# -----------------------------------------------------------------------------
# Site record
# -----------------------------------------------------------------------------
# The sites depend on global placement, so the spare stage writes them
# beside its database and every later check and report reads them back.
proc spare_record_path {} {
    return $::env(FLOW_DIR)/3_2_spares.sites
}

proc write_spare_record {sites groups} {
    set record [open [spare_record_path] w]
    set index 0
    foreach site $sites {
        lassign $site x y kind region
        puts $record [format "cluster %02d %d %d %s %s" $index $x $y $kind $region]
        incr index
    }
    set index 0
    foreach group $groups {
        lassign $group x y edge registers
        puts $record [format "delay %02d %d %d %s %d" $index $x $y $edge $registers]
        incr index
    }
    close $record
}

# A dict with keys cluster and delay, each a dict of number to its fields
proc read_spare_record {} {
    set path [spare_record_path]
    if {![file exists $path]} { error "no spare-site record $path; run the spare stage" }
    set record [dict create cluster {} delay {}]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] < 5} continue
        lassign $line kind number x y
        dict set record $kind [scan $number %d] [list $x $y {*}[lrange $line 4 end]]
    }
    close $file
    return $record
}

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------
# Unit of a cell: the first level of its flattened name, or top
proc unit_of {name} {
    if {[regexp {^\\?(u_[a-z0-9_]+)[./]} $name -> unit]} { return $unit }
    return top
}

# Spare cells by cluster number: a dict of cluster to instance list
proc spare_cells {block} {
    global spare_prefix
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> cluster]} {
            dict lappend clusters [scan $cluster %d] $inst
        }
    }
    return $clusters
}

# Delay-group cells by group number
proc delay_cells {block} {
    global spare_prefix
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^${spare_prefix}_delay_(\\d+)_" [$inst getName] -> group]} {
            dict lappend groups [scan $group %d] $inst
        }
    }
    return $groups
}
