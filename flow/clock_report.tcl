# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock latency, skew and port register spread by edge
# -----------------------------------------------------------------------------
# Registers on port paths must lie within 5 % of the period or 30 ps of the
# mean register arrival, whichever is wider, at every corner. The script
# exits with 1 on a miss. CLOCK_DATABASE and CLOCK_SPEF name another layout.

set ::clock_tree_built 1
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$flow_dir/6_final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$flow_dir/6_final.spef"}]
source flow/corners.tcl
read_signoff_parasitics $spef $sdc_file

set period [get_property [get_clocks clk] period]
set bar    [expr {max(0.05 * $period, 30.0)}]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# An arrival is taken midway between the early and the late one, derates
# included, as the port budgets take it.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Flops and macros by clock pin
set flop_pins  {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match ${spare_prefix}_* [get_full_name $inst]]} continue
    if {[get_property [get_lib_cells -of_objects $inst] is_memory] ||
        [string match *.macro [get_full_name $inst]]} {
        lappend macro_pins $pin
    } elseif {[string match SDFH* [get_property [get_lib_cells -of_objects $inst] name]]} {
        lappend flop_pins $pin
    }
}

# Registers on the paths of each edge's ports
array set edge_ports {
    west  {req_*}
    east  {rsp_*}
    north {l2_* ntc_in_*}
    south {ntc_out_* reg_* rst_n scan_in*}
}
foreach edge {west east north south} {
    set inputs  [get_ports -quiet $edge_ports($edge) -filter "direction == input"]
    set outputs [get_ports -quiet $edge_ports($edge) -filter "direction == output"]
    set pins {}
    if {[llength $inputs]} {
        foreach end [get_fanout -from $inputs -endpoints_only -flat] {
            if {[llength [get_ports -quiet [get_full_name $end]]]} continue
            set inst [get_cells -quiet -of_objects $end]
            if {$inst ne ""} { lappend pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"] }
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only -flat] {
            if {[llength [get_ports -quiet [get_full_name $start]]]} continue
            set inst [get_cells -quiet -of_objects $start]
            if {$inst ne ""} { lappend pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"] }
        }
    }
    set port_pins($edge) [lsort -unique -dictionary [lmap pin $pins { get_full_name $pin }]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set reports $flow_dir/reports
file mkdir $reports
set report [open $reports/clock_[file rootname [file tail $database]].rpt w]
proc say {line} {
    puts $::report $line
    puts $line
}

say [format "clock clk, period %.0f ps, port register limit %.1f ps from the mean" $period $bar]
say ""
say [format "%-8s %-10s %7s %7s %7s %7s %9s" corner group count min mean max "spread"]

set misses 0
foreach corner $signoff_corners {
    set flop_times {}
    foreach pin $flop_pins {
        set time [arrival $pin $corner]
        if {$time ne ""} { dict set flop_times [get_full_name $pin] $time }
    }
    lassign [statistics [dict values $flop_times]] low mean high
    say [format "%-8s %-10s %7d %7.1f %7.1f %7.1f %9.1f" $corner flops [dict size $flop_times] $low $mean $high [expr {$high - $low}]]

    set macro_times {}
    foreach pin $macro_pins {
        set time [arrival $pin $corner]
        if {$time ne ""} { lappend macro_times $time }
    }
    if {[llength $macro_times]} {
        lassign [statistics $macro_times] macro_low macro_mean macro_high
        say [format "%-8s %-10s %7d %7.1f %7.1f %7.1f %9.1f" $corner macros [llength $macro_times] \
            $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
    }

    foreach edge {west east north south} {
        set times {}
        set worst 0.0
        set worst_pin ""
        foreach name $port_pins($edge) {
            if {![dict exists $flop_times $name]} continue
            set time [dict get $flop_times $name]
            lappend times $time
            set off [expr {abs($time - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_pin $name
            }
        }
        if {![llength $times]} {
            say [format "%-8s %-10s %7d   no registers" $corner $edge 0]
            incr misses
            continue
        }
        lassign [statistics $times] edge_low edge_mean edge_high
        set verdict [expr {$worst <= $bar ? "pass" : "MISS"}]
        say [format "%-8s %-10s %7d %7.1f %7.1f %7.1f %9.1f  worst %.1f off the mean, %s" \
            $corner $edge [llength $times] $edge_low $edge_mean $edge_high [expr {$edge_high - $edge_low}] $worst $verdict]
        if {$verdict eq "MISS"} {
            say "         $worst_pin"
            incr misses
        }
    }
}
close $report

if {$misses} {
    puts "clock_report: $misses port groups off the mean arrival"
    exit 1
}
puts "clock_report: every port group within [format %.1f $bar] ps of the mean"
