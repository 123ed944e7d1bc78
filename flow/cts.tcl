# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree with macro clock pins balanced to the flops
# -----------------------------------------------------------------------------

set database $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl
source flow/clock_tree.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The flow times shift and capture paths in one session: with scan_en free,
# hold repair sees the chains that the shift mode checks at sign-off.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the 24 SRAMs on a macro tree of their own,
# clocked well ahead of the registers. They are taken off and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
    -root_buf                     $clock_root_cell \
    -buf_list                     $clock_tree_cells \
    -sink_clustering_size         $clock_leaf_fanout \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -apply_ndr                    none \
    {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
hang_macro_clocks $macro_clocks $macro_clock_lead

# -----------------------------------------------------------------------------
# Non-default rule on the trunk
# -----------------------------------------------------------------------------
# Nets between tree buffers get double width and spacing; leaf nets keep the
# default rule, since their pin access is tight beside the flops.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets on clock_trunk"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reset and scan enable trees
# -----------------------------------------------------------------------------
buffer_high_fanout rst_n    $control_tree_cell $control_tree_fanout
buffer_high_fanout scan_en  $control_tree_cell $control_tree_fanout

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

set reports $flow_dir/reports
file mkdir $reports
report_hold_ends $reports/cts_hold_ends.rpt

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "cts: [count_hold_cells] hold cells"

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
