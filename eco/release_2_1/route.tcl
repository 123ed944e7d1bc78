# -----------------------------------------------------------------------------
# route.tcl
# Routing of the ECO's nets with every other wire held
# -----------------------------------------------------------------------------

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/7_2_held.def

# Held nets are special, so global and detailed routing see their wires as
# fixed shapes and route only the nets that the ECO touched.
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend open [$net getName] }
}
puts "eco route: [llength $open] nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco route: $antenna_nets antenna violations"

write_def $eco_dir/7_3_routed.def
