# -----------------------------------------------------------------------------
# bus_report.tcl
# Routed worst slack of each stage of the long buses
# -----------------------------------------------------------------------------
# Reads the final database and its extracted parasitics and prints, for each
# stage of each bus in the bus plan, the worst setup and hold slack over the
# sign-off corners, with the number of endpoints.
# A stage whose start or end set is empty, that has no timed path or that
# misses setup or hold is an error, and the script then exits with 1.
# BUS_REPORT names the output table (default: reports/bus_report.rpt).

set ::clock_tree_built 1
set database $::env(FLOW_DIR)/6_final.odb
source flow/corners.tcl
set spef $flow_dir/6_final.spef
read_signoff_parasitics $spef $sdc_file

set output [expr {[info exists ::env(BUS_REPORT)] ? $::env(BUS_REPORT) : "$flow_dir/reports/bus_report.rpt"}]
file mkdir [file dirname $output]

# -----------------------------------------------------------------------------
# Name sets
# -----------------------------------------------------------------------------
# A set is a list of glob patterns over instance names (flat, as in the
# database) or over port names, with an optional pin name for instances:
#   {cells PATTERN ...}            every register or macro that matches
#   {pins PATTERN PIN_PATTERN}     those pins of the matching instances
#   {ports PATTERN ...}            top-level ports
# Square brackets of the names are matched literally.

# The database keeps the brackets of flat names escaped: patterns match the
# plain name, and the escaped one is passed on to the timer.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend instance_names [string map {\\ ""} $name] $name
}

proc literal {pattern} { string map [list "\[" "\\\[" "\]" "\\\]"] $pattern }

proc matching {pattern} {
    global instance_names
    set names {}
    foreach {plain name} $instance_names {
        if {[string match [literal $pattern] $plain]} { lappend names $name }
    }
    return $names
}

proc name_set {spec} {
    set kind [lindex $spec 0]
    set objects {}
    switch -- $kind {
        cells {
            foreach pattern [lrange $spec 1 end] {
                set names [matching $pattern]
                if {[llength $names]} { lappend objects {*}[get_cells $names] }
            }
        }
        pins {
            lassign $spec -> pattern pin_pattern
            foreach name [matching $pattern] {
                foreach pin [get_pins -of_objects [get_cells $name]] {
                    if {[string match $pin_pattern [get_property $pin lib_pin_name]]} { lappend objects $pin }
                }
            }
        }
        ports {
            foreach pattern [lrange $spec 1 end] {
                set ports [get_ports -quiet $pattern]
                if {[llength $ports]} { lappend objects {*}$ports }
            }
        }
        default { error "bus report: unknown set kind $kind" }
    }
    return $objects
}

# -----------------------------------------------------------------------------
# Stages: bus, stage, from, to
# -----------------------------------------------------------------------------
set data_macros   {u_data_array.column[*].bank[*].memory.macro}
set tag_macros    {u_tag_array.way[*].memory.macro}
set region_macros {u_region_table.region_copy[*].memory.macro}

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
        [list pins $data_macros clk] {cells u_data_array.column[*].column_word*}] \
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
    [list "bank address and enables" "hit and way register to macros" \
        {} [list pins $data_macros {[acw]*[er]_in*}]] \
    [list "walk indices" "tag macros to walk" \
        [list pins $tag_macros clk] {cells u_acquire_walk.*}] \
    [list "walk indices" "walk to region copies" \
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

# -----------------------------------------------------------------------------
# Worst slack of a stage
# -----------------------------------------------------------------------------
proc worst {from to delay} {
    set arguments [list -path_delay $delay -scenes $::signoff_corners -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $from]} { lappend arguments -from $from }
    lappend arguments -to $to
    set ends [find_timing_paths {*}$arguments]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

set failures 0
set lines {}
lappend lines [format "%-30s %-40s %6s %10s %10s" bus stage ends "setup(ps)" "hold(ps)"]
foreach stage $stages {
    lassign $stage bus name from_spec to_spec
    set from [expr {[llength $from_spec] ? [name_set $from_spec] : {}}]
    set to   [name_set $to_spec]
    if {[llength $from_spec] && ![llength $from]} {
        puts "bus report: $bus, $name: no start matches $from_spec"; incr failures; continue
    }
    if {![llength $to]} {
        puts "bus report: $bus, $name: no end matches $to_spec"; incr failures; continue
    }
    set setup [worst $from $to max]
    set hold  [worst $from $to min]
    if {$setup eq "" || $hold eq ""} {
        puts "bus report: $bus, $name: no timed path"; incr failures; continue
    }
    lappend lines [format "%-30s %-40s %6d %10.1f %10.1f" $bus $name [llength $to] $setup $hold]
    if {$setup < 0 || $hold < 0} {
        puts "bus report: $bus, $name misses timing"; incr failures
    }
}

set channel [open $output w]
puts $channel "# Routed worst slack by bus stage over [join [lmap corner $signoff_corners { set corner_tag($corner) }] {, }]"
puts $channel "# Written by flow/bus_report.tcl from [file tail $database] and [file tail $spef]"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
    puts "bus report: $failures stages could not be judged or miss timing"
    exit 1
}
