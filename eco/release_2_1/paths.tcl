# -----------------------------------------------------------------------------
# paths.tcl
# Slack of the ECO's touched paths and clock leaf
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set database $::env(REPORT_DB)
source flow/corners.tcl

# Worst slack through a pin or to a set of pins, in ps, or n/a
proc worst {option pins delay corner} {
    if {[llength $pins] == 0} { return "n/a" }
    set paths [find_timing_paths $option $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return "n/a" }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc row {label option pins} {
    set figures [list [worst $option $pins max slow]]
    foreach corner {fast typical slow} {
        lappend figures [worst $option $pins min $corner]
    }
    return [format "%-6s %-44s %9s %9s %9s %9s" $::mode $label {*}$figures]
}

set touched {}
set listing [open $::env(TOUCHED_NETS)]
foreach name [split [read $listing] "\n"] {
    if {$name ne ""} { lappend touched $name }
}
close $listing

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-6s %-44s %9s %9s %9s %9s" mode path setup_SS hold_FF hold_TT hold_SS]
foreach mode {func shift} {
    read_signoff_parasitics $::env(REPORT_SPEF) constraints/$mode.sdc

    # Every touched net, through its driver
    foreach name $touched {
        set net [$block findNet $name]
        set driver {}
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lappend driver [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                }
            }
            foreach term [$net getBTerms] {
                lappend driver [get_ports [$term getName]]
            }
        }
        puts $out [row "through $name" -through $driver]
    }

    # Paths launched and captured on the bit's clock leaf, the new sink aside
    set leaf [$block findNet $::env(REPORT_LEAF)]
    set sinks {}
    set sources {}
    foreach term [$leaf getITerms] {
        if {[$term isInputSignal] && ![string match spare_* [[$term getInst] getName]]} {
            set inst [[$term getInst] getName]
            foreach pin {D SI} {
                set found [get_pins -quiet "$inst/$pin"]
                if {$found ne ""} { lappend sinks $found }
            }
            lappend sources [get_pins "$inst/[[$term getMTerm] getName]"]
        }
    }
    puts $out [row "to the other sinks of $::env(REPORT_LEAF)" -to $sinks]
    puts $out [row "from the other sinks of $::env(REPORT_LEAF)" -from $sources]
}
close $out
puts [exec cat $::env(REPORT_OUT)]
