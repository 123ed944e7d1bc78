# -----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing on M2 to M7
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/4_cts.odb
source flow/setup.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Shift and capture paths are repaired together, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]

set reports $flow_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# The port budgets' mean arrival is taken when the SDC is read, so it is read
# again once the tree's wires have parasitics. Read with none, the mean came
# out 12 ps late at FF and hid hold misses on the request inputs.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

repair_design

# Hold is padded only at ends that miss the margin. Padding kept in hand at
# ends that meet it was mostly not needed once the layout was routed.
set route_hold_margin 2
source flow/port_cells.tcl
puts "route: [hold_port_buffers 1] port buffers held"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -hold_missed_only
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $dont_use_cells
hold_port_buffers 0

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Setup repair may take out the buffer that placement put behind an input
# port. Every switching input keeps a buffer or a hold delay cell, so a port
# that reaches logic directly gets a new buffer.
set port_buffer BUFx4_ASAP7_75t_L
set mended 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk scan_en}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_$mended -net_name port_net_$mended
    incr mended
}
puts "route: $mended input ports buffered again"

detailed_placement
check_placement
global_route -congestion_report_file $reports/route_congestion_repaired.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rule and the kit has no diode,
# so the check is kept and the router's own cure is the repair.
set antenna_nets [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "route: $antenna_nets antenna violations on global routes"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill and decap go in before detailed routing, so the router sees their
# metal and no later cell can break spacing to a wire.
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antenna_nets antenna violations after detailed routing"

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
