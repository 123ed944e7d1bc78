# -----------------------------------------------------------------------------
# place.tcl
# Repair and detailed placement
# -----------------------------------------------------------------------------

set database $::env(FLOW_DIR)/3_2_spares.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt

# The worst ends by the units that start and end them: the first level of
# the flattened name, the port, or top for registers of the top module.
set by_units {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1] {
    set units {}
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $end]
        if {[llength [get_ports -quiet $name]]} {
            lappend units "port [regsub {\[.*} $name {}]"
        } elseif {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
            lappend units $unit
        } else {
            lappend units top
        }
    }
    set slack [get_property $path slack]
    if {[dict exists $by_units $units]} {
        lassign [dict get $by_units $units] count worst
        dict set by_units $units [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set by_units $units [list 1 $slack]
    }
}
set rows {}
dict for {units figures} $by_units { lappend rows [concat $units $figures] }
set report [open $reports/place_units.rpt w]
puts $report [format "%-28s %-28s %6s %9s" start end ends "worst ps"]
foreach row [lsort -real -index 3 $rows] {
    puts $report [format "%-28s %-28s %6d %9.1f" {*}$row]
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v

# -----------------------------------------------------------------------------
# Checks that fail the stage
# -----------------------------------------------------------------------------
# The stage has saved its results for inspection; make removes the database
# on the error, so the next run starts the stage again.
# Spare flops are clocked by a tie, so register clock pins are checked apart
# from the rest, and only spare flops may be unclocked.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks]} {
    error "the constraints leave ports, pins or endpoints untimed"
}
set unclocked {}
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    if {[string match ${spare_prefix}_* [get_full_name $pin]]} {
        incr spare_clocks
    } else {
        lappend unclocked [get_full_name $pin]
    }
}
puts "place: $spare_clocks spare flop clock pins tied, [llength $unclocked] other register clock pins unclocked"
if {[llength $unclocked]} {
    error "unclocked registers: [lrange $unclocked 0 9]"
}
check_placement -verbose
foreach supply {VDD VSS} {
    check_power_grid -net $supply
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_share_max} {
    error [format "SLVT share %.1f %% is over %.0f %%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}
