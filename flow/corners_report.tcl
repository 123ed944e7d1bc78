# -----------------------------------------------------------------------------
# corners_report.tcl
# Slack by mode and corner on sign-off parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set database $::env(REPORT_DB)
source flow/corners.tcl

# The flow closes hold to this margin at every corner of both modes.
set hold_margin 6

set name $::env(REPORT_NAME)
set out [open $reports/slack_$name.rpt w]
puts $out [format "%-6s %-8s %10s %10s" mode corner setup_ps hold_ps]
set misses {}
foreach mode {func shift} {
    read_signoff_parasitics $::env(REPORT_SPEF) constraints/$mode.sdc
    dict for {corner figures} [slack_by_corner] {
        lassign $figures setup hold
        puts $out [format "%-6s %-8s %10.1f %10.1f" $mode $corner $setup $hold]
        if {$setup < 0 || $hold < $hold_margin} { lappend misses "$mode $corner" }
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts $out [format "%-6s slew and capacitance violations %d" $mode $electrical]
    if {$electrical} { lappend misses "$mode slew or capacitance" }
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_${name}_$mode.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
        > $reports/hold_${name}_$mode.rpt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
        > $reports/setup_${name}_$mode.rpt
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $out "cells $cells"
close $out
puts [exec cat $reports/slack_$name.rpt]

if {[llength $misses]} {
    error "corners_report: setup under 0, hold under $hold_margin ps or slew over its limit in [join $misses {, }]"
}
puts "corners_report: PASS setup, slew and capacitance met and hold $hold_margin ps or more in both modes at every corner"
