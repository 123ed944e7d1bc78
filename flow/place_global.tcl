# -----------------------------------------------------------------------------
# place_global.tcl
# Global placement and scan stitch
# -----------------------------------------------------------------------------

set database $::env(FLOW_DIR)/2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains follow legal places: a flop that global placement leaves over a macro
# edge would be linked from the wrong channel.
detailed_placement
stitch_scan_chains $scan_chains
buffer_scan_enable $scan_buffer $scan_fanout
detailed_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $flow_dir/3_1_global.odb
write_def $flow_dir/3_1_global.def
