# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree with macro clock pins balanced to the flops
# -----------------------------------------------------------------------------

set database $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The flow times shift and capture paths in one session: with scan_en free,
# hold repair also sees the chains that the shift mode checks at sign-off.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would give the 24 SRAMs a tree of their own, clocked well
# ahead of the registers. Their pins are taken off and hung on the register
# tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run, and not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set clock_cell      BUFx12_ASAP7_75t_L
set leaf_fanout     24
set leaf_diameter   30
set tree_options    [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]

clock_tree_synthesis \
    -root_buf                     $clock_cell \
    -buf_list                     $clock_cell \
    -sink_clustering_size         $leaf_fanout \
    -sink_clustering_max_diameter $leaf_diameter \
    -apply_ndr                    none \
    {*}$tree_options

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, fed from the net of the ungated tree
# within reach whose arrival, with the buffer, lies nearest the registers'
# mean less a lead. The buffer keeps the SRAM's clock pin load off the trunk.
# The lead is useful skew: it cuts the hold padding at the SRAM inputs (50 ps
# at every corner) and gives the read paths time, while the write paths have
# setup slack to spare.
set macro_lead   50
set macro_reach  40
set macro_buffer BUFx12_ASAP7_75t_L
set buffer_delay 35

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets of the ungated tree, from the clock port through buffers alone
set root_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend root_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
    }
}

# Mean register arrival, from each leaf buffer weighted by its flops
set weighted 0.0
set flops 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set count 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
    set driver [driver_of $net]
    if {$count == 0 || $driver eq ""} continue
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} continue
    set weighted [expr {$weighted + $count * $arrival}]
    incr flops $count
}
set mean [expr {$weighted / $flops}]
set target [expr {$mean - $macro_lead}]
puts [format "cts: registers' mean arrival %.1f ps, SRAM target %.1f ps" $mean $target]

set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [lrange $root_nets 1 end] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y]]
    if {$arrival eq ""} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend points $x $y }
    }
    lappend candidates [list $net $points $arrival]
}
foreach entry $macro_clocks {
    lassign $entry inst root_net
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set best ""
    set best_cost inf
    foreach candidate $candidates {
        lassign $candidate net points arrival
        set distance inf
        foreach {x y} $points {
            set distance [expr {min($distance, double(abs($x - $px) + abs($y - $py)) / $dbu)}]
        }
        set cost [expr {abs($arrival + $buffer_delay - $target) + ($distance > $macro_reach ? 10 * ($distance - $macro_reach) : 0)}]
        if {$cost < $best_cost} {
            set best [list $net $distance $arrival]
            set best_cost $cost
        }
    }
    lassign $best net distance arrival
    $pin connect $net
    set index [lsearch -exact $macro_clocks $entry]
    insert_buffer -buffer_cell $macro_buffer -load_pins [list [$inst getName]/clk] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name macro_clock_$index -net_name macro_clock_net_$index
    puts [format "cts: %-44s from %-28s %5.1f um, driver at %.1f ps" [$inst getName] [$net getName] $distance $arrival]
}
detailed_placement

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
# A shift link between flops of two leaves carries their skew and the
# derates of both branches, and every shift hold miss is such a link. Each
# chain's flops are regrouped by leaf, and the groups are ordered so that
# links run to leaves clocked no later where that costs little wire. The
# chain's ends stay, and no new link crosses a macro where another group
# can be taken.
source flow/scan.tcl
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_net {inst} {
    [$inst findITerm CLK] getNet
}

# Arrival at the driver of a leaf net, kept once taken
proc leaf_arrival {net} {
    global leaf_arrivals
    set name [$net getName]
    if {![info exists leaf_arrivals($name)]} {
        set driver [driver_of $net]
        set arrival ""
        if {$driver ne ""} {
            set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        }
        if {$arrival eq ""} { error "cts: no clock arrival at the driver of $name" }
        set leaf_arrivals($name) $arrival
    }
    return $leaf_arrivals($name)
}

# The flop whose SI the net reaches, directly or through the buffers and
# inverter pairs that placement repair put on the link, if exactly one does
proc next_flop {net} {
    set found {}
    set pending [list $net]
    set seen 0
    while {[llength $pending] && [incr seen] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set links_before 0
set links_after 0
set links_later 0
set kept 0
set lateness_price 3.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Flops of the chain in shift order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set run {}
    while {$net ne "NULL" && [llength $run] < 100000} {
        set flop [next_flop $net]
        if {$flop eq ""} break
        lappend run $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $run] != [expr {$scan_flops / $scan_chains}] && [llength $run] != [expr {$scan_flops / $scan_chains + 1}]} {
        error "cts: chain $chain walked to [llength $run] flops"
    }

    for {set k 1} {$k < [llength $run]} {incr k} {
        if {[leaf_net [lindex $run $k]] ne [leaf_net [lindex $run [expr {$k - 1}]]]} { incr links_before }
    }

    # Interior flops grouped by leaf, each group in chain order
    set groups [dict create]
    foreach flop [lrange $run 1 end-1] {
        dict lappend groups [leaf_net $flop] $flop
    }

    # Groups in greedy order from the chain's first flop. The nearest group
    # comes next, but a leaf clocked later than the current one costs its
    # lateness at the price below, since its link would need hold padding.
    set order [list [lindex $run 0]]
    set remaining [dict keys $groups]
    while {[llength $remaining]} {
        set current [lindex $order end]
        lassign [flop_centre $current] x y
        set now [leaf_arrival [leaf_net $current]]
        set ranked {}
        foreach leaf $remaining {
            lassign [flop_centre [lindex [dict get $groups $leaf] 0]] next_x next_y
            set distance [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $dbu}]
            set lateness [expr {max(0.0, [leaf_arrival $leaf] - $now)}]
            lappend ranked [list [expr {$distance + $lateness_price * $lateness}] $leaf $next_x $next_y]
        }
        set choice ""
        foreach candidate [lsort -real -index 0 $ranked] {
            lassign $candidate cost leaf next_x next_y
            if {![scan_blocked $x $y $next_x $next_y $macro_boxes]} {
                set choice $leaf
                break
            }
        }
        if {$choice eq ""} {
            set choice [lindex [lsort -real -index 0 $ranked] 0 1]
            incr kept
        }
        lappend order {*}[dict get $groups $choice]
        set remaining [lsearch -all -inline -not -exact $remaining $choice]
    }
    lappend order [lindex $run end]

    for {set k 1} {$k < [llength $order]} {incr k} {
        set previous [lindex $order [expr {$k - 1}]]
        set flop [lindex $order $k]
        if {[leaf_net $flop] ne [leaf_net $previous]} {
            incr links_after
            if {[leaf_arrival [leaf_net $flop]] > [leaf_arrival [leaf_net $previous]]} { incr links_later }
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
    }
}
puts "cts: shift links between leaves $links_before before, $links_after after ($links_later to a later leaf); $kept macro crossings"

# Buffers and inverters that only carried a link are left without loads.
# Spare cells have open outputs by design and stay.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
        if {[string match ${spare_prefix}_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] ||
                                  [llength [$output getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set again 1
    }
}
puts "cts: $removed cells without loads removed"

# -----------------------------------------------------------------------------
# Non-default rule on the trunk
# -----------------------------------------------------------------------------
# Nets between tree buffers get double width and spacing. Leaf nets keep the
# default rule, because pin access beside the flops is tight.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    set trunk 1
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set trunk 0; break }
    }
    if {!$trunk} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
}
puts "cts: $trunk_count trunk nets on clock_trunk"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Hold ends by kind, before repair
set reports $flow_dir/reports
file mkdir $reports
set kinds [dict create macro 0 scan_in 0 data 0 port 0]
set worst [dict create macro 0 scan_in 0 data 0 port 0]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[llength [get_ports -quiet $name]]} {
        set kind port
    } elseif {[string match *.macro/* $name]} {
        set kind macro
    } elseif {[string match */SI $name]} {
        set kind scan_in
    } else {
        set kind data
    }
    dict incr kinds $kind
    dict set worst $kind [expr {min([dict get $worst $kind], [get_property $path slack])}]
}
set report [open $reports/cts_hold_ends.rpt w]
puts $report [format "%-10s %8s %10s" kind ends "worst ps"]
foreach kind [dict keys $kinds] {
    puts $report [format "%-10s %8d %10.1f" $kind [dict get $kinds $kind] [dict get $worst $kind]]
}
close $report
puts "cts: hold ends before repair $kinds"

# Setup repair mends hold here too, at ends that miss. Delay cells may pad
# hold, as one takes the place of several buffers.
source flow/port_cells.tcl
puts "cts: [hold_port_buffers 1] port buffers held"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -hold_missed_only
set_dont_use $dont_use_cells
hold_port_buffers 0

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
