# -----------------------------------------------------------------------------
# report.tcl
# Slack by mode and corner on sign-off parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set database $::env(REPORT_DB)
source eco/setup.tcl

set out [open $reports/slack_$::env(REPORT_NAME).rpt w]
puts $out [format "%-6s %-8s %10s %10s" mode corner setup_ps hold_ps]
foreach mode {func shift} {
    read_signoff_parasitics $::env(REPORT_SPEF) constraints/$mode.sdc
    dict for {corner figures} [slack_by_corner] {
        puts $out [format "%-6s %-8s %10.1f %10.1f" $mode $corner {*}$figures]
    }
    if {$mode eq "func"} {
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
            > $reports/hold_$::env(REPORT_NAME).rpt
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
            > $reports/setup_$::env(REPORT_NAME).rpt
    }
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $out "cells $cells"
close $out
puts [exec cat $reports/slack_$::env(REPORT_NAME).rpt]
