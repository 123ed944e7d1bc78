# -----------------------------------------------------------------------------
# views.tcl
# Hand-off timing, abstract and constraint views
# -----------------------------------------------------------------------------
# One session writes one mode at one corner. With both corners loaded, a fast
# view can take the slow corner's clock-to-output delays, which hides hold
# misses at the parent.

set ::clock_tree_built 1
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set views    $flow_dir/views
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
file mkdir $views

# The layout's own grade is 1.2 GHz. The 1.1 GHz views of the func mode
# carry the grade in their names.
set view $mode
if {[info exists ::env(VIEW_PERIOD)] && $::env(VIEW_PERIOD) != 833} {
    set clock_period_ps $::env(VIEW_PERIOD)
    set view ${mode}_[expr {round(1e6 / $clock_period_ps)}]mhz
}

# -----------------------------------------------------------------------------
# Liberty and layout of one corner
# -----------------------------------------------------------------------------
define_corners $corner
foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $flow_dir/6_final.odb
read_spef -corner $corner $flow_dir/6_final.spef

# The port budgets are taken against the built tree's mean arrival.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

puts [format "views: %s, %s corner, period %.0f ps, setup %.1f ps, hold %.1f ps" \
    $view $corner [get_property [get_clocks clk] period] [sta::worst_slack -max] [sta::worst_slack -min]]

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
write_timing_model -library_name ${design}_${view}_$corner -cell_name $design \
    $views/${design}_${view}_$corner.lib

# -----------------------------------------------------------------------------
# Constraints and abstract, once a mode
# -----------------------------------------------------------------------------
# The written SDC names the reference register of each port budget, so the
# parent reads it without the sign-off command's helper.
if {$corner eq "slow"} {
    write_sdc -digits 2 $views/${design}_$view.sdc
}
if {$corner eq "slow" && $view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
