# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held against a layout
# -----------------------------------------------------------------------------
# Run with LAYOUT_DEF naming a floorplan, placed or final DEF. Exits 1 on any
# miss. Chains are judged once cells are placed.

source flow/settings.tcl
source flow/scan.tcl
source flow/spare_sites.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set misses {}
set checked {}

proc miss {text} {
    lappend ::misses $text
}

proc um {value} {
    expr {$value / $::dbu}
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_goal) > 0.05} {
    miss [format "core is %.1f x %.1f um, aspect %.2f, not %.2f" $core_width $core_height $aspect $aspect_goal]
}

# The starting figure is judged on the floorplan, with the flops already
# swapped for scan flops and without taps, as the outline was derived.
set macros {}
set cell_area 0.0
set macro_area 0.0
set placed 0
set movable 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr movable
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} { incr placed }
    set cell_area [expr {$cell_area + $area}]
}
set is_placed [expr {$movable > 0 && $placed == $movable}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lappend checked [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area]
if {!$is_placed && abs($utilization - $utilization_goal) > 0.02} {
    miss [format "starting utilization %.1f %%, not %.0f %% within 2 points" \
        [expr {100 * $utilization}] [expr {100 * $utilization_goal}]]
}

# -----------------------------------------------------------------------------
# Macros: count, orientation and keep-outs
# -----------------------------------------------------------------------------
# Pins face west (R0) on the tags, and each mirrored pair faces its channel:
# even data columns and region copies are MY, odd ones R0.
array set expected_count {fakeram_256x64 16 fakeram7_128x64 4 fakeram7_256x34 4}
foreach master_name [array names expected_count] { set found($master_name) 0 }
set keep_outs {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    incr found($master_name)
    set orient [$inst getOrient]
    switch $master_name {
        fakeram7_128x64 { set wanted R0 }
        fakeram_256x64 {
            regexp {column\D*(\d+)} $name -> index
            set wanted [expr {$index % 2 ? "R0" : "MY"}]
        }
        fakeram7_256x34 {
            regexp {copy\D*(\d+)} $name -> index
            set wanted [expr {$index % 2 ? "R0" : "MY"}]
        }
        default { set wanted none }
    }
    if {$orient ne $wanted} { miss "macro $name is $orient, not $wanted" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { miss "macro $name is not fixed" }

    set box [$inst getBBox]
    lassign $macro_row_halo halo_x halo_y
    set hx [expr {round($halo_x * $dbu) - 1}]
    set hy [expr {round($halo_y * $dbu) - 1}]
    lappend keep_outs [list $name [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                                        [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]]
}
foreach master_name [array names expected_count] {
    if {$found($master_name) != $expected_count($master_name)} {
        miss "$found($master_name) instances of $master_name, not $expected_count($master_name)"
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        if {[overlaps $row_box [lindex $keep_out 1]]} {
            miss "row [$row getName] enters the keep-out of [lindex $keep_out 0]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        if {[overlaps $cell_box [lindex $keep_out 1]]} {
            miss "cell [$inst getName] lies in the keep-out of [lindex $keep_out 0]"
        }
    }
}

# -----------------------------------------------------------------------------
# Pins: side by prefix and layer by side
# -----------------------------------------------------------------------------
set sides {
    req_*        west
    rsp_*        east
    l2_*         north
    ntc_in_*     north
    ntc_out_*    south
    reg_*        south
    scan_*       south
    clk          south
    rst_n        south
}
array set side_layers [list west $pin_layers_horizontal east $pin_layers_horizontal \
                            north $pin_layers_vertical south $pin_layers_vertical]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} { miss "port $name has no side"; continue }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { miss "port $name has no pin"; continue }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [lindex [lsort -real -index 1 [list \
            [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
            [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
        if {$side ne $wanted} { miss "port $name is on the $side edge, not the $wanted" }
        if {$layer ni $side_layers($wanted)} { miss "port $name is on $layer, not on $side_layers($wanted)" }
    }
}

# Line slices stand above their own column: bit b of the fill and store data
# and mask byte b/8 of the store lie within the x span of column b/64.
set column_span {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    regexp {column\D*(\d+)} [$inst getName] -> column
    set box [$inst getBBox]
    dict set column_span $column [list [$box xMin] [$box xMax]]
}
foreach bterm [$block getBTerms] {
    if {![regexp {^l2_(fill_data|req_data|req_mask)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    set column [expr {$bus eq "req_mask" ? $bit / 8 : $bit / 64}]
    if {![dict exists $column_span $column]} continue
    lassign [dict get $column_span $column] x1 x2
    set reach [expr {round(($pair_channel / 2 + 0.5) * $dbu)}]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $x1 - $reach || $x > $x2 + $reach} {
        miss "port [$bterm getName] is not above column $column"
    }
}

# -----------------------------------------------------------------------------
# Layers: signals on M1 to M7, grid on M8 and M9
# -----------------------------------------------------------------------------
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {$low ni $allowed || $high ni $allowed} { miss "routing layers $range leave M1 to M7" }
}
# Signal wires are read from the DEF's NETS section, where every routed
# segment names its layer, so that the check does not depend on the layout
# tool's wire encoding.
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} continue
    foreach layer $grid_layers {
        if {[regexp "(ROUTED|NEW)\\s+$layer\\s" $line]} { miss "signal net $net_name has wire on $layer" }
    }
}
close $def

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { miss "no $supply net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    foreach layer $grid_layers {
        if {![dict exists $layers $layer]} { miss "$supply has no straps on $layer" }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    if {[lindex $grid_layers end] ni $pin_layers} { miss "$supply has no pins on [lindex $grid_layers end]" }
    lappend checked "$supply straps by layer: $layers"
}

# Every macro needs M5 straps of both supplies over it, down to its M4 pins.
foreach inst $macros {
    set box [$inst getBBox]
    set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach supply {VDD VSS} {
        set reached 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                if {[overlaps $macro_box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} { miss "macro [$inst getName] has no $supply strap on M5" }
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# From each scan_in port the chain is followed through buffers and inverters
# to the SI pin of the next flop, and on from its QN, to scan_out.
proc next_stops {net} {
    set stops {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst]
                continue
            }
            # Cells of one input and one output are buffers and inverters.
            set inputs {}
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { lappend inputs $other }
                if {[$other isOutputSignal]} { lappend outputs $other }
            }
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend waiting [[lindex $outputs 0] getNet]
            }
        }
    }
    return $stops
}

set spares_used [dict create]
if {[info exists ::env(SPARES_USED)]} {
    set listing [open $::env(SPARES_USED)]
    foreach line [split [read $listing] "\n"] {
        if {[string trim $line] eq ""} continue
        dict set spares_used [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 2]
    }
    close $listing
    foreach name [dict keys $spares_used] {
        if {[$block findInst $name] eq "NULL"} { miss "used spare $name is not in the layout" }
    }
}

if {$is_placed} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { miss "flop [$inst getName] has no scan twin" }
    }
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lengths {}
    set crossings 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "scan_in\[$chain\] drives nothing"; continue }
        set net [$port getNet]
        set length 0
        set last ""
        while 1 {
            set stops [next_stops $net]
            if {[llength $stops] != 1} {
                miss "chain $chain forks or ends after $length flops: [lmap s $stops {lindex $s 0}]"
                break
            }
            lassign [lindex $stops 0] kind what
            if {$kind eq "port"} {
                if {$what ne "scan_out\[$chain\]"} { miss "chain $chain ends at $what" }
                break
            }
            set name [$what getName]
            if {![dict exists $flops $name] || [dict get $flops $name]} {
                miss "chain $chain reaches $name twice or a flop of no chain"
                break
            }
            dict set flops $name 1
            incr length
            set box [$what getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$last ne "" && [scan_blocked {*}$last $x $y $boxes]} {
                incr crossings
                if {$crossings <= 5} {
                    lappend checked [format "chain %d crosses a macro from (%.1f %.1f) to (%.1f %.1f)" \
                        $chain [um [lindex $last 0]] [um [lindex $last 1]] [um $x] [um $y]]
                }
            }
            set last [list $x $y]
            set net [[$what findITerm QN] getNet]
            if {$net eq "NULL"} { miss "chain $chain stops at $name"; break }
        }
        lappend lengths $length
    }
    set unchained [llength [lmap {name used} $flops { if {$used} continue; set name }]]
    if {$unchained} { miss "$unchained scan flops are in no chain" }
    # An ECO that adds flops may name a wider spread, with its reason.
    set spread [expr {[info exists ::env(SCAN_SPREAD)] ? $::env(SCAN_SPREAD) : 1}]
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $spread} {
        miss "chain lengths $lengths differ by more than $spread flop"
    }
    if {$crossings} { miss "$crossings chain links have no route clear of the macros" }
    lappend checked "chains: [llength $lengths] of [lsort -unique -integer $lengths] flops, $crossings macro crossings"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# A floorplan holds none (SPARES=none). A placed layout holds every cluster
# and delay group of the spare stage's record at its site with its whole mix,
# each input on a tie of its own cluster or group and each output open. Every
# spare flop lies within the flop reach of an ungated register, every port
# register within the delay reach of a spare delay cell, and every unit has a
# cluster within reach. A metal-only ECO lists the spares that it wired
# (SPARES_USED): those are driven and loaded by logic instead, and a used
# spare flop is in a chain.
set spares_wanted [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "required"}]
set used_total 0
set clusters [spare_cells $block]
set delay_groups [delay_cells $block]

# Ties and open outputs of one cluster or group: its masters and their
# counts, the cells with a fault and the used spares
proc judge_spares {cells tie_pattern site_x site_y} {
    global spares_used spare_prefix spare_tie dbu
    set kinds [dict create]
    set wrong 0
    set used_here 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        if {hypot($x - $site_x, $y - $site_y) > 8.0 * $dbu} {
            miss "spare [$inst getName] lies [format %.1f [um [expr {hypot($x - $site_x, $y - $site_y)}]]] um from its site"
        }
        if {$master eq $spare_tie} continue
        dict incr kinds $master
        if {[dict exists $spares_used [$inst getName]]} {
            incr used_here
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set driver ""
                if {$net ne "NULL"} {
                    foreach pin [$net getITerms] {
                        if {[$pin isOutputSignal]} { set driver [[$pin getInst] getName] }
                    }
                    if {[$net getBTerms] ne ""} { set driver port }
                }
                if {[$mterm getIoType] eq "INPUT" && ($driver eq "" || [string match ${spare_prefix}_*_tie_* $driver])} {
                    miss "used spare [$inst getName] pin [$mterm getName] is not driven by logic"
                } elseif {[$mterm getIoType] eq "OUTPUT" && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
                    miss "used spare [$inst getName] output [$mterm getName] drives nothing"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tie ""
                if {$net ne "NULL"} {
                    foreach pin [$net getITerms] {
                        if {[$pin isOutputSignal]} { set tie [[$pin getInst] getName] }
                    }
                }
                if {![string match $tie_pattern $tie]} {
                    miss "spare [$inst getName] pin [$mterm getName] is not tied in its own cluster or group"
                    incr wrong
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                miss "spare [$inst getName] output [$mterm getName] drives a load"
                incr wrong
            }
        }
    }
    return [list $kinds $wrong $used_here]
}

# Spares of the wanted masters found, {master count ...} against the kinds
proc held_of {wanted kinds} {
    set held 0
    foreach {master count} $wanted {
        set found_count [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : 0}]
        incr held [expr {min($found_count, $count)}]
    }
    return $held
}

proc median {values} {
    set values [lsort -real $values]
    if {![llength $values]} { return 0.0 }
    lindex $values [expr {[llength $values] / 2}]
}

if {$spares_wanted eq "none"} {
    if {[dict size $clusters]} { miss "[dict size $clusters] spare clusters on a floorplan" }
    if {[dict size $delay_groups]} { miss "[dict size $delay_groups] delay groups on a floorplan" }
} elseif {!$is_placed} {
    miss "spare cells are judged on a placed layout only"
} elseif {[catch {read_spare_record} record]} {
    miss "spare cells cannot be judged: $record"
} else {
    # Mixes of a full cluster and of one without flops
    set mixes [dict create full {} gates {}]
    foreach {kind flavour count} $spare_mix {
        dict lappend mixes full ${kind}_ASAP7_75t_$flavour $count
        if {![string match SDF* $kind]} { dict lappend mixes gates ${kind}_ASAP7_75t_$flavour $count }
    }

    # Clusters
    set sites {}
    set cluster_count 0
    set spare_total 0
    dict for {cluster fields} [dict get $record cluster] {
        lassign $fields site_x site_y kind region
        lappend sites [list $site_x $site_y]
        set wanted [dict get $mixes $kind]
        set mix_count [tcl::mathop::+ {*}[dict values $wanted]]
        set cells [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}]
        lassign [judge_spares $cells [format "${spare_prefix}_%02d_tie_*" $cluster] $site_x $site_y] kinds wrong used_here
        set held [held_of $wanted $kinds]
        incr spare_total $held
        incr used_total $used_here
        if {$held == $mix_count && !$wrong && !$used_here} { incr cluster_count }
        if {$held != $mix_count} {
            miss [format "spare cluster %02d at (%.1f %.1f) holds %d of %d spare cells" \
                $cluster [um $site_x] [um $site_y] $held $mix_count]
        }
        lappend checked [format "spare cluster %02d at (%.1f %.1f), region %s, %s: %d of %d spare cells, %d used, %d left" \
            $cluster [um $site_x] [um $site_y] $region $kind $held $mix_count $used_here [expr {$held - $used_here}]]
    }
    foreach cluster [dict keys $clusters] {
        if {![dict exists $record cluster $cluster]} { miss "spare cluster $cluster has no site" }
    }

    # Delay groups
    set group_count 0
    set delay_total 0
    set wanted [list $spare_delay_cell $spare_delay_count]
    dict for {group fields} [dict get $record delay] {
        lassign $fields site_x site_y edge registers
        set cells [expr {[dict exists $delay_groups $group] ? [dict get $delay_groups $group] : {}}]
        lassign [judge_spares $cells [format "${spare_prefix}_delay_%02d_tie_*" $group] $site_x $site_y] kinds wrong used_here
        set held [held_of $wanted $kinds]
        incr delay_total $held
        incr used_total $used_here
        if {$held == $spare_delay_count && !$wrong && !$used_here} { incr group_count }
        if {$held != $spare_delay_count} {
            miss [format "delay group %02d at (%.1f %.1f) holds %d of %d delay cells" \
                $group [um $site_x] [um $site_y] $held $spare_delay_count]
        }
    }
    foreach group [dict keys $delay_groups] {
        if {![dict exists $record delay $group]} { miss "delay group $group has no site" }
    }

    # Spare flops to the ungated tree. Before the tree the ungated registers
    # hang on the clock port's net, after it on the leaves of the ungated tree.
    set ungated [bucket_map [ungated_registers $block] [expr {round(10 * $dbu)}]]
    set distances {}
    set beyond 0
    dict for {cluster cells} $clusters {
        foreach inst $cells {
            if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $spares_used [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [um [lindex [nearest_in $ungated $x $y [expr {100 * $dbu}]] 0]]
            lappend distances $distance
            if {$distance > $spare_flop_reach} {
                miss [format "spare flop %s lies %.1f um from the nearest ungated register, over %.0f um" \
                    [$inst getName] $distance $spare_flop_reach]
                incr beyond
            }
        }
    }
    if {[llength $distances]} {
        lappend checked [format "spare flops: %d, ungated register within %.1f um (median %.1f um, bound %.0f um)" \
            [llength $distances] [tcl::mathfunc::max {*}$distances] [median $distances] $spare_flop_reach]
    }

    # Port registers to the nearest free spare delay cell, by edge
    set delays {}
    foreach inst [concat {*}[dict values $clusters] {*}[dict values $delay_groups]] {
        if {[[$inst getMaster] getName] ne $spare_delay_cell || [dict exists $spares_used [$inst getName]]} continue
        lappend delays $inst
    }
    set delay_map [bucket_map $delays [expr {round(10 * $dbu)}]]
    set by_edge [dict create]
    set beyond 0
    dict for {inst edge} [port_registers $block] {
        lassign [$inst getLocation] x y
        set distance [um [lindex [nearest_in $delay_map $x $y [expr {100 * $dbu}]] 0]]
        dict lappend by_edge $edge $distance
        if {$distance > $spare_delay_reach} {
            incr beyond
            if {$beyond <= 10} {
                miss [format "port register %s (%s) lies %.1f um from the nearest spare delay cell, over %.0f um" \
                    [$inst getName] $edge $distance $spare_delay_reach]
            }
        }
    }
    if {$beyond > 10} { miss "[expr {$beyond - 10}] more port registers lie beyond $spare_delay_reach um of a spare delay cell" }
    foreach edge [lsort [dict keys $by_edge]] {
        set values [dict get $by_edge $edge]
        lappend checked [format "port registers of the %-5s edge: %4d, spare delay cell within %.1f um (median %.1f um, bound %.0f um)" \
            $edge [llength $values] [tcl::mathfunc::max {*}$values] [median $values] $spare_delay_reach]
    }

    # Reach of each unit: the centroid's nearest cluster and the share of its
    # cells within reach of one. Only registers carry their unit's name in the
    # flat netlist, so the units are judged on their registers, and every
    # logic cell of the block counts in the last row.
    set unit_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[string match ${spare_prefix}_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend unit_cells "all cells" [list $x $y]
        set unit [unit_of [$inst getName]]
        if {$unit eq "top"} continue
        dict lappend unit_cells $unit [list $x $y]
    }
    proc nearest_site {x y sites} {
        set best inf
        foreach site $sites {
            set best [expr {min($best, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
        }
        return $best
    }
    dict for {unit points} $unit_cells {
        set sum_x 0.0
        set sum_y 0.0
        set within 0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[nearest_site $x $y $sites] <= $spare_reach * $dbu} { incr within }
        }
        set count [llength $points]
        set centre [nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $sites]
        set share [expr {100.0 * $within / $count}]
        lappend checked [format "spare reach of %-18s centroid %5.1f um, %5.1f %% of %d cells within %.0f um" \
            $unit [um $centre] $share $count $spare_reach]
        if {$unit ne "all cells" && [um $centre] > $spare_reach} {
            miss [format "unit %s has no spare cluster within %.0f um of its centroid (%.1f um)" $unit $spare_reach [um $centre]]
        }
    }
    lappend checked "spares: $cluster_count of [dict size [dict get $record cluster]] clusters whole, $spare_total spare cells, $used_total used in all"
    lappend checked "delay groups: $group_count of [dict size [dict get $record delay]] whole, $delay_total delay cells"
    if {$used_total != [dict size $spares_used]} {
        miss "$used_total spares found in use, [dict size $spares_used] listed"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
foreach line $checked { puts "check: $line" }
foreach line $misses  { puts "MISS: $line" }
if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses in $::env(LAYOUT_DEF)"
    exit 1
}
puts "check_floorplan: all targets met in $::env(LAYOUT_DEF)"
