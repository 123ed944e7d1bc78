# -----------------------------------------------------------------------------
# bus_build.tcl
# Repeaters and routed layers of each bus stage
# -----------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(BUS_BUILD_DATABASE)] ? $::env(BUS_BUILD_DATABASE) : "$flow_dir/6_final.odb"}]
set reports  $flow_dir/reports
set output       $reports/bus_build.rpt
set cell_output  $reports/bus_build_cells.rpt

# A failed run must not leave the last good report behind.
file mkdir $reports
file delete -force $output $cell_output

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "bus build: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Cells that end a stage
# -----------------------------------------------------------------------------
# Macros and every cell with a clock pin (flops, clock gates) end a stage.
# The macros' clk pin is a plain signal pin in their LEF, so macros are
# taken by type.
array set stop_master {}
proc stops {inst} {
    global stop_master
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists stop_master($name)]} {
        set stop [$master isBlock]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set stop 1 }
        }
        set stop_master($name) $stop
    }
    return $stop_master($name)
}

# Flat names keep their brackets escaped in the database. Patterns match the
# plain name with the brackets taken literally.
set stop_names {}
foreach inst [$block getInsts] {
    if {[stops $inst]} { lappend stop_names [string map {\\ ""} [$inst getName]] $inst }
}

proc literal {pattern} { string map [list "\[" "\\\[" "\]" "\\\]"] $pattern }

proc matching {pattern} {
    global stop_names
    set found {}
    foreach {plain inst} $stop_names {
        if {[string match [literal $pattern] $plain]} { lappend found $inst }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Name sets
# -----------------------------------------------------------------------------
#   {cells PATTERN ...}                outputs as a start, data inputs as an end
#   {pins PATTERN PIN_PATTERN ...}     those pins of the matching macros
#   {ports PATTERN ...}                top-level ports
# A set resolves to the nets on its terminals. Scan inputs are left out, so
# that the chains do not join one stage to the next.
proc signal_net {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

proc add_term {term} {
    upvar nets nets terms terms
    set net [signal_net $term]
    if {$net eq ""} { return 0 }
    incr terms
    dict set nets [$net getId] $net
    return 1
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_of {inst} { region {*}[centre $inst] }

# Every pattern of a set must find terminals, so that a misspelt or stale
# name fails instead of shrinking the stage.
proc set_nets {spec side label} {
    global block
    set nets [dict create]
    set places [dict create]
    set terms 0
    switch -- [lindex $spec 0] {
        cells {
            foreach pattern [lrange $spec 1 end] {
                set found 0
                foreach inst [matching $pattern] {
                    set used 0
                    foreach iterm [$inst getITerms] {
                        set direction [$iterm getIoType]
                        set pin [[$iterm getMTerm] getName]
                        if {$side eq "start" && $direction ne "OUTPUT"} continue
                        if {$side eq "end" && ($direction ne "INPUT" || $pin in {SI SE}
                                               || [$iterm getSigType] ne "SIGNAL")} continue
                        incr used [add_term $iterm]
                    }
                    if {$used} { incr found; dict incr places [place_of $inst] }
                }
                if {!$found} { fail "$label: no $side cell matches $pattern" }
            }
        }
        pins {
            set pattern [lindex $spec 1]
            set insts [matching $pattern]
            if {![llength $insts]} { fail "$label: no $side macro matches $pattern" }
            foreach pin_pattern [lrange $spec 2 end] {
                set found 0
                foreach inst $insts {
                    set used 0
                    foreach iterm [$inst getITerms] {
                        if {![string match [literal $pin_pattern] [[$iterm getMTerm] getName]]} continue
                        incr used [add_term $iterm]
                    }
                    if {$used} { incr found; dict incr places [place_of $inst] }
                }
                if {!$found} { fail "$label: no $side pin matches $pin_pattern on $pattern" }
            }
        }
        ports {
            set direction [expr {$side eq "start" ? "INPUT" : "OUTPUT"}]
            foreach pattern [lrange $spec 1 end] {
                set found 0
                foreach bterm [$block getBTerms] {
                    if {[$bterm getIoType] ne $direction} continue
                    if {![string match [literal $pattern] [$bterm getName]]} continue
                    if {[add_term $bterm]} {
                        incr found
                        dict incr places "[edge_of $bterm] edge"
                    }
                }
                if {!$found} { fail "$label: no [string tolower $direction] port matches $pattern" }
            }
        }
        default { fail "$label: unknown set kind [lindex $spec 0]" }
    }
    return [list $terms $nets $places]
}

# -----------------------------------------------------------------------------
# Cones through logic
# -----------------------------------------------------------------------------
proc forward_cone {nets} {
    set seen $nets
    set queue [dict values $nets]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[stops $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out getIoType] ne "OUTPUT"} continue
                set next [signal_net $out]
                if {$next eq "" || [dict exists $seen [$next getId]]} continue
                dict set seen [$next getId] $next
                lappend queue $next
            }
        }
    }
    return $seen
}

proc backward_cone {nets} {
    set seen $nets
    set queue [dict values $nets]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[stops $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input getIoType] ne "INPUT"} continue
                set next [signal_net $input]
                if {$next eq "" || [dict exists $seen [$next getId]]} continue
                dict set seen [$next getId] $next
                lappend queue $next
            }
        }
    }
    return $seen
}

# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------
# Bands and channels are taken from the placed macros, found by name.
set data_macros   {u_data_array.column[*].bank[*].memory.macro}
set tag_macros    {u_tag_array.way[*].memory.macro}
set region_macros {u_region_table.region_copy[*].memory.macro}

proc outline {pattern} {
    global dbu
    set boxes {}
    foreach inst [matching $pattern] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inst]
    }
    if {![llength $boxes]} { fail "no macro matches $pattern" }
    return $boxes
}

proc span {boxes} {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

set macro_boxes {}
foreach {group pattern} [list "tag macro" $tag_macros "region macro" $region_macros "data macro" $data_macros] {
    foreach box [outline $pattern] { lappend macro_boxes [list $group {*}[lrange $box 0 3]] }
}
lassign [span [outline $tag_macros]] tag_x0 tag_y0 tag_x1 tag_y1
lassign [span [outline $region_macros]] region_x0 region_y0 region_x1 region_y1
lassign [span [outline $data_macros]] array_x0 array_y0 array_x1 array_y1

# Column c spans x0 to x1. Column 2p faces east and 2p + 1 west, across the
# channel of pair p.
set column_span {}
foreach box [outline $data_macros] {
    regexp {column\\?\[(\d+)\\?\]} [[lindex $box 4] getName] -> column
    dict set column_span $column [list [lindex $box 0] [lindex $box 2]]
}
if {[dict size $column_span] % 2} { fail "odd number of data columns" }

set copy_span {}
foreach box [outline $region_macros] {
    regexp {region_copy\\?\[(\d+)\\?\]} [[lindex $box 4] getName] -> copy
    dict set copy_span $copy [list [lindex $box 0] [lindex $box 2]]
}

# The region copies stand over the north end of the request band, and take
# precedence over it.
proc region {x y} {
    global macro_boxes tag_x0 tag_y0 tag_x1 tag_y1 region_x0 region_x1 region_y0
    global array_x0 array_y0 array_x1 array_y1 column_span copy_span
    foreach box $macro_boxes {
        lassign $box group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $group }
    }
    if {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0} {
        for {set copy 0} {[dict exists $copy_span [expr {$copy + 1}]]} {incr copy 2} {
            if {$x >= [lindex [dict get $copy_span $copy] 1]
                && $x < [lindex [dict get $copy_span [expr {$copy + 1}]] 0]} { return "copy channel" }
        }
        return "region cluster"
    }
    if {$x < $tag_x0} { return "request band" }
    if {$x >= $array_x1} { return "east band" }
    if {$y < $array_y0} { return "south band" }
    if {$y >= $array_y1 && $x >= $region_x1} { return "north band" }
    if {$y >= $tag_y1 || $y >= $array_y1} { return "region cluster" }
    if {$x < $tag_x1} { return "tag column" }
    if {$x < $array_x0} { return "beside tags" }
    set columns [dict size $column_span]
    for {set column 0} {$column < $columns} {incr column} {
        lassign [dict get $column_span $column] x0 x1
        if {$x >= $x0 && $x < $x1} { return "bank gap" }
        if {$column + 1 == $columns} break
        set next [lindex [dict get $column_span [expr {$column + 1}]] 0]
        if {$x >= $x1 && $x < $next} {
            if {$column % 2 == 0} { return "pair channel [expr {$column / 2}]" }
            return "back gap"
        }
    }
    fail [format "no region at (%.2f, %.2f)" $x $y]
}

# Ports by die edge
proc edge_of {bterm} {
    global block
    set die [$block getDieArea]
    set box [$bterm getBBox]
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# -----------------------------------------------------------------------------
# Routed length by layer
# -----------------------------------------------------------------------------
set decoder [odb::dbWireDecoder]

proc wire_lengths {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set lengths [dict create]
    set layer ""
    set last ""
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$last ne ""} {
                    lassign $last x0 y0
                    dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                }
                set last [list $x $y]
            }
    }
    return $lengths
}

# -----------------------------------------------------------------------------
# Stages: bus, stage, from, to
# -----------------------------------------------------------------------------
# The stages are those of the slack report. Macro starts are their read data
# pins, and a stage without a start takes the whole fan-in of its end pins.
set stages [list \
    [list "store data and mask" "port to request register" \
        {ports req_data* req_mask*} {cells u_request_control.s0_data* u_request_control.s0_mask*}] \
    [list "store data and mask" "request register to station" \
        {cells u_request_control.s0_data* u_request_control.s0_mask*} {cells u_data_array.station_data* u_data_array.station_mask*}] \
    [list "store data and mask" "station to pair channel" \
        {cells u_data_array.station_data* u_data_array.station_mask*} {cells u_data_array.column[*].data_s2* u_data_array.column[*].mask_s2*}] \
    [list "store data and mask" "pair channel to macros" \
        {cells u_data_array.column[*].data_s2* u_data_array.column[*].mask_s2*} [list pins $data_macros wd_in*]] \
    [list "fill data" "fill slot to macros" \
        {cells u_miss_tracker.fill_slot[*].data_q*} [list pins $data_macros wd_in*]] \
    [list "fill response" "fill slot to column read register" \
        {cells u_miss_tracker.fill_slot[*].data_q*} {cells u_data_array.column[*].column_word*}] \
    [list "read data" "macros to column read register" \
        [list pins $data_macros rd_out*] {cells u_data_array.column[*].column_word*}] \
    [list "read data" "column read register to crossbar input" \
        {cells u_data_array.column[*].column_word*} {cells u_read_crossbar.input_data*}] \
    [list "read data" "crossbar input to crossbar output" \
        {cells u_read_crossbar.input_data*} {cells u_read_crossbar.output_data*}] \
    [list "read data" "crossbar output to response register" \
        {cells u_read_crossbar.output_data*} {cells u_read_crossbar.response_data_q*}] \
    [list "read data" "response register to port" \
        {cells u_read_crossbar.response_data_q*} {ports rsp_data*}] \
    [list "lane selects and response tag" "request register to crossbar" \
        {cells u_request_control.s0_lanes* u_request_control.s4_lanes*} {cells u_request_control.s1_lanes* u_read_crossbar.input_lanes*}] \
    [list "L2 request" "queue to port" \
        {cells u_l2_port.queue[*].word*} {ports l2_req_*}] \
    [list "bank address and enables" "to the data macros" \
        {} [list pins $data_macros addr_in* ce_in we_in]] \
    [list "walk indices" "tag macros to walk" \
        [list pins $tag_macros rd_out*] {cells u_acquire_walk.*}] \
    [list "walk indices" "to the region copies" \
        {} [list pins $region_macros addr_in*]] \
    [list "notice forward" "port to first register" \
        {ports ntc_in_*} {cells u_notice_unit.forward_*_0*}] \
    [list "notice forward" "first to second register" \
        {cells u_notice_unit.forward_*_0*} {cells u_notice_unit.forward_*_1*}] \
    [list "notice forward" "second to third register" \
        {cells u_notice_unit.forward_*_1*} {cells u_notice_unit.forward_*_2*}] \
    [list "notice forward" "third register to port" \
        {cells u_notice_unit.forward_*_2*} {ports ntc_out_*}] \
]

# Layers and repeater places that the bus plan gives each bus
array set planned_layers {
    "store data and mask"            {M4 M6}
    "fill data"                      {M5 M7}
    "fill response"                  {M5 M7}
    "read data"                      {M6}
    "lane selects and response tag"  {M6}
    "L2 request"                     {M5 M7}
    "bank address and enables"       {M4 M6}
    "walk indices"                   {M5 M7}
    "notice forward"                 {M5 M7}
}
array set planned_places {
    "store data and mask"            {{pair channel *}}
    "fill data"                      {{north band} {pair channel *}}
    "fill response"                  {{north band} {pair channel *}}
    "read data"                      {{pair channel *}}
    "lane selects and response tag"  {{request band} {pair channel *}}
    "L2 request"                     {{north band}}
    "bank address and enables"       {{pair channel *}}
    "walk indices"                   {{request band}}
    "notice forward"                 {{request band}}
}

# -----------------------------------------------------------------------------
# Cells and wires of each stage
# -----------------------------------------------------------------------------
# A stage's nets lie on a path from its start to its end. Its cells are the
# logic cells that drive those nets, sorted by kind: hold delay cells (named
# hold*), repeaters that the layout steps added (buffers and inverters with
# a step's name) and logic from synthesis, its inverters included.
proc short_master {inst} {
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] "" name
    return $name
}

proc tally {counts} {
    set parts {}
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend parts "$key $count"
    }
    return [join $parts ", "]
}

set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}

set results {}
set cell_lines {}
foreach stage $stages {
    lassign $stage bus name from_spec to_spec
    set label "$bus, $name"

    lassign [set_nets $to_spec end $label] end_terms end_nets end_places
    set nets [backward_cone $end_nets]
    set start_terms 0
    set start_places {}
    if {[llength $from_spec]} {
        lassign [set_nets $from_spec start $label] start_terms start_nets start_places
        set ahead [forward_cone $start_nets]
        dict for {id net} $nets {
            if {![dict exists $ahead $id]} { dict unset nets $id }
        }
    }
    if {![dict size $nets]} { fail "$label: no net joins start and end" }

    # Cells
    set repeaters [dict create]
    set repeater_places [dict create]
    set repeater_origins [dict create]
    set holds [dict create]
    set hold_places [dict create]
    set logic 0
    set logic_inverters 0
    set in_plan 0
    dict for {id net} $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[stops $inst]} continue
            set master [short_master $inst]
            set cell [string map {\\ ""} [$inst getName]]
            lassign [centre $inst] x y
            set place [region $x $y]
            if {[string match hold* $cell]} {
                set kind hold
                dict incr holds $master
                dict incr hold_places $place
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![regexp {^_\d+_$} $cell]} {
                set kind repeater
                regsub {_?\d+$} $cell "" origin
                dict incr repeaters $master
                dict incr repeater_places $place
                dict incr repeater_origins $origin
                foreach pattern $planned_places($bus) {
                    if {[string match $pattern $place]} { incr in_plan; break }
                }
            } else {
                set kind logic
                incr logic
                if {[regexp {^INV} $master]} { incr logic_inverters }
            }
            lappend cell_lines [format "%-30s %-40s %-9s %-12s %9.2f %9.2f  %-16s %s" \
                $bus $name $kind $master $x $y $place $cell]
        }
    }

    # Wires
    set lengths [dict create]
    set longest 0
    set unrouted 0
    dict for {id net} $nets {
        set net_lengths [wire_lengths $net]
        if {$net_lengths eq ""} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
            continue
        }
        set total 0
        dict for {layer length} $net_lengths {
            dict incr lengths $layer $length
            incr total $length
        }
        set longest [expr {max($longest, $total)}]
    }
    if {$unrouted} { fail "$label: $unrouted of [dict size $nets] nets have no routed wire" }
    set total 0
    foreach length [dict values $lengths] { incr total $length }
    if {!$total} { fail "$label: no routed length" }
    set on_plan 0
    foreach layer $planned_layers($bus) {
        if {[dict exists $lengths $layer]} { incr on_plan [dict get $lengths $layer] }
    }

    lappend results [dict create bus $bus name $name starts $start_terms ends $end_terms \
        start_places $start_places end_places $end_places \
        nets [dict size $nets] longest [expr {$longest / double($dbu)}] \
        lengths $lengths total $total on_plan $on_plan \
        repeaters $repeaters repeater_places $repeater_places repeater_origins $repeater_origins \
        in_plan $in_plan holds $holds hold_places $hold_places \
        logic $logic logic_inverters $logic_inverters]
    puts "bus build: $label, [dict size $nets] nets"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Layers M2 to M7 are always listed, others only where a stage uses them.
set layers {}
foreach layer $routing_layers {
    set used [expr {$layer in {M2 M3 M4 M5 M6 M7}}]
    foreach result $results {
        if {[dict exists [dict get $result lengths] $layer]} { set used 1 }
    }
    if {$used} { lappend layers $layer }
}

proc sum {values} {
    set total 0
    foreach value $values { incr total $value }
    return $total
}

set lines {}
lappend lines "# Repeaters and routed layers by bus stage"
lappend lines "# Written by flow/bus_build.tcl from [file tail $database]"
lappend lines ""
lappend lines "# Cells and nets"
lappend lines [format "%-30s %-40s %6s %6s %6s %8s %9s %7s %6s %6s" \
    bus stage starts ends nets "longest" repeaters "in plan" hold logic]
lappend lines [format "%-30s %-40s %6s %6s %6s %8s %9s %7s %6s %6s" "" "" "" "" "" "(um)" "" "place" "" ""]
foreach result $results {
    dict with result {
        lappend lines [format "%-30s %-40s %6d %6d %6d %8.1f %9d %7d %6d %6d" $bus $name \
            $starts $ends $nets $longest [sum [dict values $repeaters]] $in_plan \
            [sum [dict values $holds]] $logic]
    }
}

lappend lines ""
lappend lines "# Routed wire by layer in um, with the share on the plan's layers"
set header [format "%-30s %-40s" bus stage]
foreach layer $layers { append header [format " %8s" $layer] }
append header [format " %9s %8s %-7s" total "on plan" "plan"]
lappend lines $header
foreach result $results {
    dict with result {
        set line [format "%-30s %-40s" $bus $name]
        foreach layer $layers {
            set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
            append line [format " %8.1f" [expr {$length / double($dbu)}]]
        }
        append line [format " %9.1f %7.1f%% %-7s" [expr {$total / double($dbu)}] \
            [expr {100.0 * $on_plan / $total}] [join $planned_layers($bus) ,]]
        lappend lines $line
    }
}

lappend lines ""
lappend lines "# Repeaters, hold cells and logic of each stage"
foreach result $results {
    dict with result {
        lappend lines "$bus, $name"
        if {[dict size $start_places]} {
            lappend lines "    starts      [tally $start_places]"
        } else {
            lappend lines "    starts      every start of the end pins"
        }
        lappend lines "    ends        [tally $end_places]"
        if {[dict size $repeaters]} {
            lappend lines "    repeaters   [sum [dict values $repeaters]]: [tally $repeaters]"
            lappend lines "      added by  [tally $repeater_origins]"
            lappend lines "      placed    [tally $repeater_places]"
        } else {
            lappend lines "    repeaters   none"
        }
        lappend lines "      planned   [string map {{pair channel *} {pair channels}} [join $planned_places($bus) {, }]]"
        if {[dict size $holds]} {
            lappend lines "    hold cells  [sum [dict values $holds]]: [tally $holds]"
            lappend lines "      placed    [tally $hold_places]"
        } else {
            lappend lines "    hold cells  none"
        }
        lappend lines "    logic       $logic cells, $logic_inverters of them inverters"
    }
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel

set channel [open $cell_output w]
puts $channel "# Cells on the bus stages, at their centre in um"
puts $channel [format "%-30s %-40s %-9s %-12s %9s %9s  %-16s %s" bus stage kind master x y place instance]
puts $channel [join $cell_lines \n]
close $channel

puts [join $lines \n]
puts "bus build: report in $output, cells in $cell_output"
