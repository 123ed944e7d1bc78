# -----------------------------------------------------------------------------
# spare_sites.tcl
# Spare-cell cluster sites and unit names
# -----------------------------------------------------------------------------

# Cluster centres in database units. Each grid point that falls on a macro
# moves to the nearest free spot, and a site that lands within the merge
# distance of an earlier one is dropped.
proc spare_sites {block} {
    global spare_grid spare_merge macro_halo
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

    # Search offsets on a 1.08 um step, nearest first
    set step [expr {round(1.08 * $dbu)}]
    set offsets {}
    for {set i -40} {$i <= 40} {incr i} {
        for {set j -40} {$j <= 40} {incr j} {
            lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set found ""
            foreach offset $offsets {
                set x [expr {$grid_x + [lindex $offset 1]}]
                set y [expr {$grid_y + [lindex $offset 2]}]
                if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
                set free 1
                foreach box $keepouts {
                    lassign $box x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set free 0; break }
                }
                if {$free} { set found [list $x $y]; break }
            }
            if {$found eq ""} { error "spares: no free spot near grid point $column,$row" }

            set near 0
            foreach site $sites {
                if {hypot([lindex $site 0] - [lindex $found 0], [lindex $site 1] - [lindex $found 1]) < $spare_merge * $dbu} {
                    set near 1
                }
            }
            if {!$near} { lappend sites $found }
        }
    }
    return $sites
}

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
