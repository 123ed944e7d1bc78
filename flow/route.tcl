# -----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing on M1 to M7
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/4_cts.odb
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_route
estimate_parasitics -global_routing
repair_timing -setup -hold
detailed_placement
global_route
detailed_route -output_drc $flow_dir/reports/route_drc.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
