# -----------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters after global placement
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
# Gate inputs are tied low through tie cells of their own cluster and the
# gates are dont_touch, so repair neither sizes nor removes them. Outputs
# stay open. Flops are tied low on clock, data, scan enable and scan input,
# on a tie of their own, and are left free, since the tree builder stops on
# a dont_touch flop. They join no scan chain. Ties and their nets are
# dont_touch, because repair otherwise gives each tied pin a tie of its own.
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc new_tie {cluster index} {
    global spare_prefix spare_tie
    set name ${spare_prefix}_[format %02d $cluster]_tie_$index
    set tie [odb::dbInst_create $::block [find_master $spare_tie] $name]
    set net [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm L] connect $net
    return [list $tie $net]
}

set sites [spare_sites $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

set spares {}
set ties {}
set cluster 0
foreach site $sites {
    lassign $site x y
    set tie_index 0
    lassign [new_tie $cluster $tie_index] gate_tie gate_low
    set loads 0
    lassign [new_tie $cluster flop] flop_tie flop_low
    lappend ties $gate_tie $flop_tie

    foreach {kind flavour count} $spare_mix {
        set master [find_master ${kind}_ASAP7_75t_$flavour]
        set flop [string match SDF* $kind]
        for {set n 0} {$n < $count} {incr n} {
            set name ${spare_prefix}_[format %02d $cluster]_[string tolower ${kind}_$flavour]_$n
            set inst [odb::dbInst_create $block $master $name]
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {$flop} {
                    $iterm connect $flop_low
                    continue
                }
                if {$loads == $spare_tie_load} {
                    lassign [new_tie $cluster [incr tie_index]] gate_tie gate_low
                    lappend ties $gate_tie
                    set loads 0
                }
                $iterm connect $gate_low
                incr loads
            }
            if {!$flop} { $inst setDoNotTouch 1 }
        }
    }
    incr cluster
}
foreach inst $spares {
    set cluster [scan [lindex [split [$inst getName] _] 1] %d]
    lassign [lindex $sites $cluster] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach tie $ties {
    set cluster [scan [lindex [split [$tie getName] _] 1] %d]
    lassign [lindex $sites $cluster] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    [[$tie findITerm L] getNet] setDoNotTouch 1
}
global_connect

# -----------------------------------------------------------------------------
# Legalize the spares only
# -----------------------------------------------------------------------------
# The clusters take free sites next to their centres and are then held FIRM,
# so that later legalisation does not spread them.
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
foreach inst [concat $spares $ties] { $inst setPlacementStatus FIRM }
check_placement

set far 0
foreach inst [concat $spares $ties] {
    set cluster [scan [lindex [split [$inst getName] _] 1] %d]
    lassign [lindex $sites $cluster] x y
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y) / $dbu}]
    if {$distance > 6.0} { incr far }
}
puts [format "spares: %d clusters, %d spare cells, %d tie cells, %d placed over 6 um from their centre" \
    [llength $sites] [llength $spares] [llength $ties] $far]

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $flow_dir/3_2_spares.odb
write_def $flow_dir/3_2_spares.def
