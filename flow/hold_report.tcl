# -----------------------------------------------------------------------------
# hold_report.tcl
# Hold cells by endpoint class, mode and corner
# -----------------------------------------------------------------------------
# HOLD_DATABASE and HOLD_SPEF name another layout, HOLD_PLANT a file of
# planted timing changes read before the trees are judged, and HOLD_NAME the
# reports' prefix. The script exits with 1 if the parasitics are missing or
# a hold cell reaches no endpoint that it can class.

set ::clock_tree_built 1
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : "$flow_dir/6_final.odb"}]
source flow/corners.tcl

proc is_hold {inst} { string match hold* [$inst getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# -----------------------------------------------------------------------------
# Gated leaves
# -----------------------------------------------------------------------------
# A clock net is gated if a clock gate lies between it and the clock port.
set gated_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $gated_nets [$net getName]]} continue
        dict set gated_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend pending [output_net $load]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Back through plain buffers to a port, a register or logic.
proc source_kind {net} {
    set guard 0
    while {[incr guard] < 50} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [expr {[string match scan_in* [$bterm getName]] ? "scan port" : "port"}]
                }
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [[$inst getMaster] isBlock]} { return "SRAM" }
        if {[string match SDFH* $master]} { return "register" }
        if {![regexp {^(BUF|HB)} $master]} { return "logic" }
        set net [input_net $inst]
        if {$net eq "NULL"} { return "undriven" }
    }
    return "logic"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
proc sink_kind {iterm} {
    global gated_nets
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "SRAM input" }
    set name [$master getName]
    if {[string match ICG* $name]} { return "clock gate enable" }
    if {[string match SDFH* $name]} {
        switch -- $pin {
            SI { return "shift link" }
            SE { return "scan enable" }
            D {
                set clock [[$inst findITerm CLK] getNet]
                if {[dict exists $gated_nets [$clock getName]]} { return "gated register" }
                return "ungated register"
            }
        }
    }
    return "logic"
}

# Forward through logic to the first timing endpoints, breadth first
proc endpoints_behind {iterms} {
    set found {}
    set seen [dict create]
    set pending $iterms
    while {[llength $pending] && [llength $found] < 8} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[sink_kind $iterm] ne "logic"} {
            lappend found $iterm
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend pending $load }
        }
    }
    return [list pins $found]
}

proc pin_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each hold cell whose input comes from no other hold cell heads a tree of
# hold cells. The tree is classed by its source and its first endpoint.
set hold_count 0
set trees {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_count
    set in [input_net $inst]
    set driver [driver_of $in]
    if {$driver ne "" && [is_hold [$driver getInst]]} continue

    set cells {}
    set sinks {}
    set ports {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend cells [$cell getName]
        set net [output_net $cell]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} { lappend pending $load } else { lappend sinks $iterm }
        }
    }
    set source [source_kind $in]
    if {![llength $ports]} {
        lassign [endpoints_behind $sinks] what found
        if {$what eq "port"} { set ports [list $found] }
    }
    if {[llength $ports]} {
        set sink "port output"
        set ends [lrange $ports 0 0]
    } elseif {[llength $found]} {
        set sink [sink_kind [lindex $found 0]]
        set ends [lmap iterm $found { pin_name $iterm }]
    } else {
        error "hold_report: $cells reach no endpoint"
    }
    set head "[$inst getName]/[[[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getMTerm] getName]"
    lappend trees [list $source $sink $cells $ends $head [lmap iterm $sinks { pin_name $iterm }]]
}
puts "hold_report: $hold_count hold cells in [llength $trees] trees"

# -----------------------------------------------------------------------------
# Slack without the hold cells
# -----------------------------------------------------------------------------
# A tree's delay is the least early arrival at its loads less that at its
# head. An endpoint's slack less that delay is its slack without the tree,
# on the layout's own wires and with the port budgets taken after them.
# The ends are timed as the hold rounds time them.
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$flow_dir/6_final.spef"}]
read_signoff_parasitics $spef
if {[info exists ::env(HOLD_PLANT)]} {
    source $::env(HOLD_PLANT)
}
set report_name [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : "hold"}]

proc early_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins [string map {[ \\[ ] \\]} $pin]] }
    set times [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text]
    set early {}
    foreach {match time} $times { lappend early $time }
    if {![llength $early]} { error "hold_report: no arrival at $pin" }
    tcl::mathfunc::min {*}$early
}

# Scan enable is left free, so capture paths and shift links are timed
# together. A tree's mode is that of its endpoint: a shift link is counted in
# shift, the rest in func.
foreach corner $signoff_corners {
    set slack($corner) [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 300] {
        set name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        dict set slack($corner) $name [get_property $path slack]
    }
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
# A tree was asked for by each mode and corner in which one of its endpoints
# misses hold without it. Trees that only the flow's hold margin asked for
# are listed apart, and the rest were needed on the estimates of an earlier
# stage alone.
set classes [dict create]
set listing {}
set slack_columns [string repeat {%8s } [llength $signoff_corners]]
foreach tree $trees {
    lassign $tree source sink cells ends head loads
    set mode [expr {$sink eq "shift link" || $source eq "scan port" ? "shift" : "func"}]
    set askers {}
    set within_margin 0
    set without {}
    foreach corner $signoff_corners {
        set start [early_arrival $head $corner]
        set delay inf
        foreach pin $loads {
            set delay [expr {min($delay, [early_arrival $pin $corner] - $start)}]
        }
        set least inf
        foreach end $ends {
            if {[dict exists $slack($corner) $end]} {
                set least [expr {min($least, [dict get $slack($corner) $end] - $delay)}]
            }
        }
        lappend without [expr {$least == inf ? "-" : [format %.1f $least]}]
        if {$least < 0} {
            lappend askers $mode/$corner
        } elseif {$least < $hold_margin} {
            set within_margin 1
        }
    }
    if {![llength $askers] && $within_margin} { set askers "margin only" }
    if {![llength $askers]} { set askers none }
    set key [list $source $sink [join $askers " "]]
    dict incr classes $key [llength $cells]
    dict lappend trees_of $key 1
    lappend listing [format "%-12s %-60s %5d $slack_columns %s" [lindex $cells 0] [lindex $ends 0] [llength $cells] \
        {*}$without [join $askers " "]]
}

# One line a tree: its head cell, first end, size, the least slack of its
# ends without it at each corner and its class
set channel [open $reports/${report_name}_trees.rpt w]
puts $channel [format "%-12s %-60s %5s $slack_columns %s" head "first end" cells {*}$signoff_corners "asked by"]
puts $channel [join $listing \n]
close $channel

set channel [open $reports/${report_name}_cells.rpt w]
proc say {channel text} { puts $channel $text; puts $text }
say $channel "# Hold cells of [file tail $database]: $hold_count cells, [llength $trees] trees,\
    margin $hold_margin ps at [join $signoff_corners {, }]"
say $channel [format "%-10s %-18s %-40s %7s %7s" source endpoint "asked by (mode/corner)" trees cells]
foreach key [lsort -command {apply {{a b} { expr {[dict get $::classes $b] - [dict get $::classes $a]} }}} [dict keys $classes]] {
    lassign $key source sink askers
    say $channel [format "%-10s %-18s %-40s %7d %7d" $source $sink $askers \
        [llength [dict get $trees_of $key]] [dict get $classes $key]]
}

# Summary by class. A tree is counted under the slowest corner that asked
# for it.
set summary [dict create]
dict for {key cells} $classes {
    lassign $key source sink askers
    set column $askers
    foreach corner $signoff_corners {
        if {[string match */$corner* $askers]} {
            set column $corner
            break
        }
    }
    dict incr summary "$source|$sink|$column" $cells
    dict incr summary "$source|$sink|all" $cells
}
set rows {}
foreach key [dict keys $summary *|all] { lappend rows [list [dict get $summary $key] [lindex [split $key |] 0] [lindex [split $key |] 1]] }
say $channel ""
say $channel [format "%-10s %-18s %7s [string repeat {%8s } [llength $signoff_corners]]%7s %7s" \
    source endpoint cells {*}[lreverse $signoff_corners] margin none]
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row total source sink
    set values {}
    foreach column [concat [lreverse $signoff_corners] {"margin only" none}] {
        set key "$source|$sink|$column"
        lappend values [expr {[dict exists $summary $key] ? [dict get $summary $key] : 0}]
    }
    say $channel [format "%-10s %-18s %7d [string repeat {%8d } [llength $signoff_corners]]%7d %7d" \
        $source $sink $total {*}$values]
}
close $channel
