# -----------------------------------------------------------------------------
# final.tcl
# ECO database, netlist and DEF from the spliced DEF
# -----------------------------------------------------------------------------

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/7_4_spliced.def

set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco final: [$net getName] has no wiring"
        incr open
    }
}
if {$open > 0} { error "eco final: $open connected nets without wiring" }

set antenna_nets [check_antennas -report_file $eco_dir/reports/eco_final_antenna.rpt]
if {$antenna_nets > 0} { error "eco final: $antenna_nets antenna violations" }

write_db      $eco_dir/7_final.odb
write_def     $eco_dir/7_final.def
write_verilog $eco_dir/7_final.v
