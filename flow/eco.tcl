# -----------------------------------------------------------------------------
# eco.tcl
# Fill and final views of the routed design
# -----------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
set database $::env(FLOW_DIR)/5_route.odb
source flow/setup.tcl

filler_placement $fill_cells
global_connect
check_placement

file mkdir $flow_dir/final
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_def     $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v
