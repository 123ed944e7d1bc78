# -----------------------------------------------------------------------------
# eco.tcl
# Final database, netlist, parasitics and timing of the route
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/5_route.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set reports $flow_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
global_connect
check_placement

# Every row must hold fill, or the DRC deck finds gaps in the wells.
set fill_count 0
set filled_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    incr fill_count
    dict set filled_rows [lindex [$inst getLocation] 1] 1
}
set empty_rows 0
foreach row [$block getRows] {
    if {![dict exists $filled_rows [[$row getBBox] yMin]]} { incr empty_rows }
}
puts "final: $fill_count fill cells, $empty_rows of [llength [$block getRows]] rows without fill"
if {$empty_rows} { error "$empty_rows rows hold no fill" }

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_hold.rpt
foreach corner {slow fast} {
    puts "final: $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
