# -----------------------------------------------------------------------------
# corners_report.tcl
# Slack by mode and corner on sign-off parasitics
# -----------------------------------------------------------------------------

# Each mode is timed in a session of its own, because a mode's SDC read over
# another's keeps the first one's exceptions.
set ::clock_tree_built 1
set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set sdc_file constraints/$mode.sdc
source flow/corners.tcl

set name $::env(REPORT_NAME)
set out [open $reports/slack_${name}_$mode.rpt w]
set misses {}
read_signoff_parasitics $::env(REPORT_SPEF) $sdc_file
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

# -----------------------------------------------------------------------------
# Worst ends by the units that start and end them
# -----------------------------------------------------------------------------
# The first level of the flattened name, the port, or top for registers of
# the top module, in the func mode
proc unit_name {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return "port [regsub {\[.*} $name {}]" }
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} { return $unit }
    return top
}
if {$mode eq "func"} {
    set units_report [open $reports/units_$name.rpt w]
    foreach check {max min} {
        set by_units [dict create]
        foreach path [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1] {
            set key [list [unit_name [get_property $path startpoint]] [unit_name [get_property $path endpoint]]]
            set slack [get_property $path slack]
            if {[dict exists $by_units $key]} {
                lassign [dict get $by_units $key] count worst
                dict set by_units $key [list [incr count] [expr {min($worst, $slack)}]]
            } else {
                dict set by_units $key [list 1 $slack]
            }
        }
        puts $units_report [format "%s of the 2000 worst ends" [expr {$check eq "max" ? "Setup" : "Hold"}]]
        puts $units_report [format "%-28s %-28s %6s %9s" start end ends "worst ps"]
        set rows {}
        dict for {key figures} $by_units { lappend rows [concat $key $figures] }
        foreach row [lsort -real -index 3 $rows] {
            puts $units_report [format "%-28s %-28s %6d %9.1f" {*}$row]
        }
        puts $units_report ""
    }
    close $units_report
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $out "cells $cells"
close $out
puts [exec cat $reports/slack_${name}_$mode.rpt]

if {[llength $misses]} {
    error "corners_report: setup under 0, hold under $hold_margin ps or slew over its limit in [join $misses {, }]"
}
puts "corners_report: PASS setup, slew and capacitance met and hold $hold_margin ps or more in the $mode mode at every corner"
