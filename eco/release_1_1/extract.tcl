# -----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a DEF as sign-off extracts them
# -----------------------------------------------------------------------------
# Sign-off extracts with OpenROAD from the DEF, with the platform's via
# resistances in the technology. The layout tool's own extractor gave up to
# 3 ps more hold slack at FF on the same layout, so every hold figure of the
# ECO is read on parasitics made this way.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set vias 0
set rc [open $rc_script]
foreach line [split [read $rc] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} continue
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr vias
}
close $rc
if {$vias == 0} { error "extract: no via resistance in $rc_script" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
