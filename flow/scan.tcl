# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, chain stitching and scan_en tree
# -----------------------------------------------------------------------------
# The kit's scan flops have only QN, so every chain inverts at each stage.

# -----------------------------------------------------------------------------
# Swap after the floorplan
# -----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and flavour, keeping its name,
# place and nets. SE and SI stay open until the stitch.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive library]} continue
        set scan_master [$db findMaster SDFH${drive}_$library]
        if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        incr count
    }
    puts "scan: $count flops swapped"
}

# -----------------------------------------------------------------------------
# Stitch after the first global placement
# -----------------------------------------------------------------------------
# A greedy walk from the south-west corner takes the nearest unvisited flop
# that it can reach by a route clear of every macro, then the walk is cut
# into chains whose lengths differ by at most one flop.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set macros {}
    set flops  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[string match SDFH* [$master getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
        }
    }
    set count [llength $flops]
    if {$count < $chains} { error "scan: $count flops for $chains chains" }

    set order [scan_walk $flops $macros [expr {20 * $dbu}]]
    set order [scan_mend $order $macros]

    # Chain i takes the flops of the i-th part of the walk.
    set base  [expr {$count / $chains}]
    set extra [expr {$count % $chains}]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach member $members {
            set inst [lindex $member 0]
            set se [$inst findITerm SE]
            if {[$se getNet] ne "NULL"} { $se disconnect }
            $se connect $scan_enable
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__qn"]
                $qn connect $previous
            }
        }
        scan_drive_output $block $scan_out $previous
    }
    puts "scan: $count flops in $chains chains of $base to [expr {$base + ($extra ? 1 : 0)}]"
}

# The RTL ties each scan output low, and synthesis may buffer the tie. Once
# the port has left it, that tie and its buffers drive nothing and are
# removed, so that no dead driver keeps the port's net name.
proc scan_remove_constant {net} {
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set next   "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# The scan output leaves its tie cell for the chain's last QN.
proc scan_drive_output {block port net} {
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        scan_remove_constant $old
    }
    if {[$net getBTerms] ne ""} {
        # Two ports on one net cannot be written: give the port a buffer.
        set buffer_net [odb::dbNet_create $block "[$port getName]__net"]
        $port connect $buffer_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "[$port getName]__buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
    } else {
        $port connect $net
    }
}

# Greedy nearest-neighbour walk over {inst x y} in database units, searched in
# square buckets of the given size. A step that only a route over a macro
# could make is taken only when nothing else is left.
proc scan_walk {flops macros bucket} {
    set reach 0
    foreach flop $flops {
        lassign $flop inst x y
        set i [expr {$x / $bucket}]
        set j [expr {$y / $bucket}]
        dict lappend grid $i,$j $flop
        set reach [expr {max($reach, $i, $j)}]
    }
    set remaining [llength $flops]
    set here {0 0}
    set order {}
    while {$remaining > 0} {
        lassign $here hx hy
        set cx [expr {$hx / $bucket}]
        set cy [expr {$hy / $bucket}]
        set best {}
        set best_cost inf
        set best_ring 0
        # Search one ring past the first find, and on while only blocked
        # flops have been found.
        for {set ring 0} {$ring <= $reach + 1} {incr ring} {
            if {$best ne "" && $ring > $best_ring + 1 && $best_cost < 1e12} break
            for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
                for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j} {
                    if {max(abs($i - $cx), abs($j - $cy)) != $ring} continue
                    if {![dict exists $grid $i,$j]} continue
                    foreach flop [dict get $grid $i,$j] {
                        lassign $flop inst x y
                        set cost [expr {abs($x - $hx) + abs($y - $hy)}]
                        if {$cost < $best_cost && [llength $order] && [scan_blocked $hx $hy $x $y $macros]} {
                            set cost [expr {$cost + 1e12}]
                        }
                        if {$cost < $best_cost} {
                            set best $flop
                            set best_cost $cost
                            set best_key $i,$j
                            if {$cost < 1e12} { set best_ring $ring }
                        }
                    }
                }
            }
        }
        set members [dict get $grid $best_key]
        set index [lsearch -exact $members $best]
        set members [lreplace $members $index $index]
        if {[llength $members]} { dict set grid $best_key $members } else { dict unset grid $best_key }
        lappend order $best
        set here [lrange $best 1 2]
        incr remaining -1
    }
    return $order
}

# The walk's last steps can be left with flops that it reaches only over a
# macro. The walk is cut at each such link, and every piece after the first
# is spliced, either way round, into the cheapest place where both of its new
# links are clear.
proc scan_mend {order macros} {
    set pieces {}
    set piece [list [lindex $order 0]]
    for {set k 1} {$k < [llength $order]} {incr k} {
        lassign [lindex $order [expr {$k - 1}]] a ax ay
        lassign [lindex $order $k] b bx by
        if {[scan_blocked $ax $ay $bx $by $macros]} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece [lindex $order $k]
    }
    lappend pieces $piece

    set walk [lindex $pieces 0]
    set left 0
    foreach piece [lrange $pieces 1 end] {
        set best {}
        set best_cost inf
        foreach candidate [list $piece [lreverse $piece]] {
            lassign [lindex $candidate 0] first fx fy
            lassign [lindex $candidate end] last lx ly
            lassign [lindex $walk end] tail tx ty
            set cost [expr {abs($tx - $fx) + abs($ty - $fy)}]
            if {$cost < $best_cost && ![scan_blocked $tx $ty $fx $fy $macros]} {
                set best [list [llength $walk] $candidate]
                set best_cost $cost
            }
            for {set k 1} {$k < [llength $walk]} {incr k} {
                lassign [lindex $walk [expr {$k - 1}]] p px py
                lassign [lindex $walk $k] q qx qy
                set cost [expr {abs($px - $fx) + abs($py - $fy) + abs($lx - $qx) + abs($ly - $qy) - abs($px - $qx) - abs($py - $qy)}]
                if {$cost >= $best_cost} continue
                if {[scan_blocked $px $py $fx $fy $macros] || [scan_blocked $lx $ly $qx $qy $macros]} continue
                set best [list $k $candidate]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            lappend walk {*}$piece
            incr left
        } else {
            lassign $best at candidate
            set walk [linsert $walk $at {*}$candidate]
        }
    }
    puts "scan: walk mended in [llength $pieces] pieces, $left left behind a link over a macro"
    return $walk
}

# True if every route of at most three straight runs between the two points
# crosses a macro: the two L-shaped routes, and those that turn into a
# corridor just beside a macro's edge, such as out of a channel and over the
# top of its macros.
proc scan_blocked {x1 y1 x2 y2 macros} {
    if {[scan_route_clear [list $x1 $y1 $x2 $y1 $x2 $y2] $macros] ||
        [scan_route_clear [list $x1 $y1 $x1 $y2 $x2 $y2] $macros]} {
        return 0
    }
    foreach macro $macros {
        lassign $macro mx1 my1 mx2 my2
        foreach y [list [expr {$my1 - 1}] [expr {$my2 + 1}]] {
            if {[scan_route_clear [list $x1 $y1 $x1 $y $x2 $y $x2 $y2] $macros]} { return 0 }
        }
        foreach x [list [expr {$mx1 - 1}] [expr {$mx2 + 1}]] {
            if {[scan_route_clear [list $x1 $y1 $x $y1 $x $y2 $x2 $y2] $macros]} { return 0 }
        }
    }
    return 1
}

# True if no straight run of the route {x y x y ..} enters a macro.
proc scan_route_clear {points macros} {
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        foreach macro $macros {
            lassign $macro mx1 my1 mx2 my2
            if {min($x1, $x2) < $mx2 && max($x1, $x2) > $mx1 && min($y1, $y2) < $my2 && max($y1, $y2) > $my1} {
                return 0
            }
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------
# Case analysis holds scan_en constant, so repair leaves it alone: cluster its
# loads by place and give each cluster a buffer, twice over.
proc buffer_scan_enable {cell fanout} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [[$block findBTerm scan_en] getNet]
    set level 0
    while {[llength [$net getITerms]] > $fanout} {
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $iterm $x $y]
        }
        set clusters [scan_clusters $loads $fanout]
        set index 0
        foreach cluster $clusters {
            set pins {}
            set sx 0
            set sy 0
            foreach load $cluster {
                lassign $load iterm x y
                lappend pins [get_full_name_of_iterm $iterm]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set n [llength $cluster]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
                -buffer_name scan_en_buffer_${level}_$index -net_name scan_en_net_${level}_$index
            incr index
        }
        puts "scan: scan_en level $level with $index buffers"
        incr level
    }
}

proc get_full_name_of_iterm {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Splits loads {iterm x y} into groups of at most size members that lie near
# each other: sorted into columns, then along each column.
proc scan_clusters {loads size} {
    set count   [llength $loads]
    set groups  [expr {($count + $size - 1) / $size}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set per_column [expr {($count + $columns - 1) / $columns}]
    set clusters {}
    set sorted [lsort -integer -index 1 $loads]
    for {set c 0} {$c < $columns} {incr c} {
        set column [lsort -integer -index 2 [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
        for {set i 0} {$i < [llength $column]} {incr i $size} {
            lappend clusters [lrange $column $i [expr {$i + $size - 1}]]
        }
    }
    return $clusters
}
