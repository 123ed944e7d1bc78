# -----------------------------------------------------------------------------
# port_report.tcl
# Worst slack of each port group against its budget
# -----------------------------------------------------------------------------
# PORT_DATABASE and PORT_SPEF name another layout. The script exits with 1 if
# a group has no port, no timed path or negative slack.

set ::clock_tree_built 1
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(PORT_DATABASE)] ? $::env(PORT_DATABASE) : "$flow_dir/6_final.odb"}]
set spef     [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "$flow_dir/6_final.spef"}]
source flow/corners.tcl
read_signoff_parasitics $spef $sdc_file

set channel [open $reports/ports.rpt w]
proc say {channel text} { puts $channel $text; puts $text }

# Port groups with their external delay
set groups {
    {west   in  365 {req_valid req_op* req_id* req_addr* req_mask* req_data* req_lane*}}
    {west   out 365 {req_ready}}
    {east   out 410 {rsp_*}}
    {north  in  500 {l2_link_ack l2_req_credit l2_fill_valid l2_fill_id* l2_fill_data* ntc_in_*}}
    {north  out 500 {l2_link_req l2_req_valid l2_req_op l2_req_id* l2_req_addr* l2_req_mask* l2_req_data* l2_fill_credit}}
    {south  in  455 {reg_req reg_write reg_addr* reg_wdata* rst_n}}
    {south  out 455 {ntc_out_* reg_ack reg_rdata*}}
}

proc worst {ports direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -scenes $::signoff_corners \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

set missed {}
say $channel "# Port groups of [file tail $database], func mode: worst setup and hold over\
    [join [lmap corner $signoff_corners { set corner_tag($corner) }] {, }] (ps)"
say $channel [format "%-6s %-4s %6s %9s %9s %9s" edge dir ports "external" setup hold]
foreach group $groups {
    lassign $group edge direction external patterns
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "port_report: no port matches $patterns" }
    set setup [worst $ports $direction max]
    set hold  [worst $ports $direction min]
    if {$setup eq "" || $hold eq ""} { error "port_report: no timed path at $edge $direction" }
    say $channel [format "%-6s %-4s %6d %9d %+9.1f %+9.1f" $edge $direction [llength $ports] $external $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend missed "$edge $direction" }
}
close $channel
if {[llength $missed]} { error "port_report: negative slack at [join $missed {, }]" }
