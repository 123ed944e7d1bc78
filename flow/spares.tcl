# -----------------------------------------------------------------------------
# spares.tcl
# Spare clusters and delay groups after global placement
# -----------------------------------------------------------------------------

set database $::env(FLOW_DIR)/3_1_global.odb
source flow/setup.tcl
source flow/spare_sites.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cells and ties
# -----------------------------------------------------------------------------
# Gate inputs are tied low through tie cells of their own cluster or group and
# the gates are dont_touch, so repair neither sizes nor removes them. Outputs
# stay open. Flops are tied low on clock, data, scan enable and scan input,
# on a tie of their own, and are left free, since the tree builder stops on
# a dont_touch flop. They join no scan chain. Ties and their nets are
# dont_touch, because repair otherwise gives each tied pin a tie of its own.
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc new_tie {group index} {
    global spare_tie
    set name ${group}_tie_$index
    set tie [odb::dbInst_create $::block [find_master $spare_tie] $name]
    set net [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm L] connect $net
    return [list $tie $net]
}

# Cells of one cluster or group, {master name count ...}, at one site
proc build_group {group cells x y} {
    global spare_tie_load
    set made {}
    set tie_index 0
    lassign [new_tie $group $tie_index] tie low
    lappend made $tie
    set loads 0
    set flop_low ""
    foreach {master_name count} $cells {
        set master [find_master $master_name]
        set flop [string match SDF* $master_name]
        if {$flop && $flop_low eq ""} {
            lassign [new_tie $group flop] flop_tie flop_low
            lappend made $flop_tie
        }
        regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> kind flavour
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $::block $master ${group}_[string tolower ${kind}_$flavour]_$n]
            lappend made $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {$flop} {
                    $iterm connect $flop_low
                    continue
                }
                if {$loads == $spare_tie_load} {
                    lassign [new_tie $group [incr tie_index]] tie low
                    lappend made $tie
                    set loads 0
                }
                $iterm connect $low
                incr loads
            }
            if {!$flop} { $inst setDoNotTouch 1 }
        }
    }
    foreach inst $made {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[string match *_tie_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm L] getNet] setDoNotTouch 1
        }
    }
    return $made
}

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------
set sites  [spare_sites $block]
set groups [delay_sites $block]
write_spare_record $sites $groups

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

# -----------------------------------------------------------------------------
# Clusters and delay groups
# -----------------------------------------------------------------------------
# A gates cluster takes the mix without its flops.
set full_mix {}
set gate_mix {}
foreach {kind flavour count} $spare_mix {
    lappend full_mix ${kind}_ASAP7_75t_$flavour $count
    if {![string match SDF* $kind]} { lappend gate_mix ${kind}_ASAP7_75t_$flavour $count }
}

set spares {}
set centres [dict create]
set cluster 0
foreach site $sites {
    lassign $site x y kind
    set name ${spare_prefix}_[format %02d $cluster]
    set cells [build_group $name [expr {$kind eq "full" ? $full_mix : $gate_mix}] $x $y]
    foreach inst $cells { dict set centres $inst [list $x $y] }
    lappend spares {*}$cells
    incr cluster
}
set group 0
foreach site $groups {
    lassign $site x y
    set name ${spare_prefix}_delay_[format %02d $group]
    set cells [build_group $name [list $spare_delay_cell $spare_delay_count] $x $y]
    foreach inst $cells { dict set centres $inst [list $x $y] }
    lappend spares {*}$cells
    incr group
}
global_connect

# -----------------------------------------------------------------------------
# Legalize the spares only
# -----------------------------------------------------------------------------
# The spares take free sites next to their centres and are then held FIRM,
# so that later legalisation does not spread them.
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
foreach inst $spares { $inst setPlacementStatus FIRM }
check_placement

# -----------------------------------------------------------------------------
# Distances
# -----------------------------------------------------------------------------
set far 0
foreach inst $spares {
    lassign [dict get $centres $inst] x y
    lassign [$inst getLocation] cell_x cell_y
    if {hypot($cell_x - $x, $cell_y - $y) > 6.0 * $dbu} { incr far }
}

# Every spare flop must lie within the flop reach of an ungated register.
set ungated [bucket_map [ungated_registers $block] [expr {10 * $dbu}]]
set worst_flop 0.0
set flops 0
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [lindex [nearest_in $ungated $x $y [expr {100 * $dbu}]] 0]
    set worst_flop [expr {max($worst_flop, $distance / $dbu)}]
    incr flops
}

set delays {}
foreach inst $spares {
    if {[[$inst getMaster] getName] eq $spare_delay_cell} { lappend delays $inst }
}
set delay_map [bucket_map $delays [expr {10 * $dbu}]]
set worst_port 0.0
set registers [port_registers $block]
foreach inst [dict keys $registers] {
    lassign [$inst getLocation] x y
    set distance [lindex [nearest_in $delay_map $x $y [expr {100 * $dbu}]] 0]
    set worst_port [expr {max($worst_port, $distance / $dbu)}]
}

set gate_clusters [llength [lsearch -all -index 2 $sites gates]]
puts [format "spares: %d clusters (%d without flops), %d delay groups, %d cells, %d placed over 6 um from their centre" \
    [llength $sites] $gate_clusters [llength $groups] [llength $spares] $far]
puts [format "spares: %d spare flops within %.1f um of an ungated register, %d port registers within %.1f um of a delay cell" \
    $flops $worst_flop [dict size $registers] $worst_port]
if {$worst_flop > $spare_flop_reach} {
    error [format "spares: a spare flop lies %.1f um from an ungated register, over %.0f um" $worst_flop $spare_flop_reach]
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $flow_dir/3_2_spares.odb
write_def $flow_dir/3_2_spares.def
