# -----------------------------------------------------------------------------
# reset_report.tcl
# Reset registers' fanout, buffer stages and slack
# -----------------------------------------------------------------------------
# RESET_DATABASE and RESET_SPEF name another layout. The script exits with 1
# if a reset register is missing or reaches no register.

set ::clock_tree_built 1
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(RESET_DATABASE)] ? $::env(RESET_DATABASE) : "$flow_dir/6_final.odb"}]
set spef     [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : "$flow_dir/6_final.spef"}]
source flow/corners.tcl
read_signoff_parasitics $spef $sdc_file

set reports $flow_dir/reports
file mkdir $reports
set channel [open $reports/reset.rpt w]
proc say {channel text} { puts $channel $text; puts $text }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# -----------------------------------------------------------------------------
# Buffer stages
# -----------------------------------------------------------------------------
# Buffers and inverters behind the register form its tree. Their other loads
# are logic gates and register pins, the tree's leaves.
proc tree_of {net} {
    set cells {}
    set depth 0
    set leaves 0
    set sizes [dict create]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                lappend cells [$inst getName]
                dict incr sizes [regsub {_ASAP7_75t_.*} $master {}]
                set depth [expr {max($depth, $level + 1)}]
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend pending [list $next [expr {$level + 1}]] }
            } else {
                incr leaves
            }
        }
    }
    list [llength $cells] $depth $leaves $sizes
}

proc worst {from delay} {
    set paths [find_timing_paths -from $from -path_delay $delay -scenes $::signoff_corners \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "reset_report: no $delay path from [get_full_name $from]" }
    get_property [lindex $paths 0] slack
}

say $channel "# Reset registers of [file tail $database]: fanout, buffer stages, worst slack over\
    [join [lmap corner $signoff_corners { set corner_tag($corner) }] {, }] (ps)"
say $channel [format "%-16s %9s %8s %7s %7s %9s %9s  %s" register endpoints buffers stages leaves setup hold sizes]
foreach register {rst_n_q rst_n_west_q rst_n_east_q rst_n_north_q} {
    set inst [$block findInst "${register}\$_DFF_P_"]
    if {$inst eq "NULL"} { error "reset_report: no register $register" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "reset_report: $register drives nothing" }
    lassign [tree_of $net] buffers stages leaves sizes
    set cell [get_cells [$inst getName]]
    set reached [llength [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only]]
    if {!$reached} { error "reset_report: $register reaches no register" }
    set setup [worst $cell max]
    set hold  [worst $cell min]
    set size_text [join [lmap {size count} [lsort -stride 2 -index 0 $sizes] { expr {"$count $size"} }] ", "]
    say $channel [format "%-16s %9d %8d %7d %7d %9.1f %9.1f  %s" $register $reached $buffers $stages $leaves $setup $hold $size_text]
}
close $channel
