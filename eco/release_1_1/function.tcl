# -----------------------------------------------------------------------------
# function.tcl
# Filter-off bit added to the release layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set database $::env(FLOW_DIR)/6_final.odb
source eco/setup.tcl
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Taps in the release netlist
# -----------------------------------------------------------------------------
# Nets of the release netlist that the new logic reads or breaks, found by
# tracing the cones of force_full_q, full_this and read_data_q[1]. Each is
# checked against its driver, so that a different start database stops the
# step rather than wiring the change to the wrong signal.
set force_flop [$block findInst {u_register_port.force_full_q$_SDFFE_PP0P_}]
if {$force_flop eq "NULL"} { error "eco: force_full_q is not in the start database" }

proc tap {name driver} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: tap net $name is missing" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$found ne $driver} { error "eco: $name is driven by $found, not $driver" }
        return $net
    }
    error "eco: tap net $name has no driver"
}

# CONTROL write strobe and its inverse, address decode, take and reset
set write_control   [tap _044962_ _076705_/Y]
set write_control_n [tap _044960_ _076703_/Y]
set control_address [tap _028998_ _060792_/Y]
set take            [tap net1361 rebuffer1361/Y]
set not_reset       [tap net3344 rebuffer3344/Y]

# Bit 0's inverted output, its load in the full-invalidate flag's cone, and
# the scan link that leaves it
set force_full_n [tap _014125_ {u_register_port.force_full_q$_SDFFE_PP0P_/QN}]
set flag_load    [[$block findInst rebuffer8500] findITerm A]
set scan_next    [[$block findInst {u_register_port.increments_q[12]$_SDFF_PP0_}] findITerm SI]
foreach iterm [list $flag_load $scan_next] {
    if {[$iterm getNet] ne $force_full_n} { error "eco: [[$iterm getInst] getName] is not on force_full_q's output" }
}

# Read data bit 1 and its multiplexer output
set read_flop   [$block findInst {u_register_port.read_data_q[1]$_DFFE_PP_}]
set read_select [tap _029018_ _060812_/Y]
if {[[$read_flop findITerm D] getNet] ne $read_select} { error "eco: read_data_q\[1\] is not on _029018_" }

# Clock leaf and scan enable of bit 0
set clock_leaf  [[$force_flop findITerm CLK] getNet]
set scan_enable [[$force_flop findITerm SE] getNet]

# -----------------------------------------------------------------------------
# New logic
# -----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot create $name of $master" }
    return $cell
}
proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}
proc wire {cell pins} {
    foreach {pin net} $pins {
        set iterm [$cell findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
}

set filter_off_name {u_register_port.filter_off_q$_SDFFE_PP0P_}
set filter_off   [new_cell SDFHx1_ASAP7_75t_L $filter_off_name]
set wdata_buffer [new_cell BUFx4_ASAP7_75t_L eco_reg_wdata_1_buffer]
set filter_value [new_cell INVx1_ASAP7_75t_L eco_filter_off_value]
set filter_load  [new_cell AO22x1_ASAP7_75t_L eco_filter_off_load]
set filter_reset [new_cell AND2x2_ASAP7_75t_L eco_filter_off_reset]
set force_either [new_cell AND2x2_ASAP7_75t_L eco_force_either]
set read_control [new_cell AO31x2_ASAP7_75t_L eco_read_control]

set wdata_port  [[$block findBTerm {reg_wdata[1]}] getNet]
set wdata_net   [new_net eco_reg_wdata_1]
set filter_n    [new_net eco_filter_off_n]
set filter_net  [new_net eco_filter_off]
set load_net    [new_net eco_filter_off_next]
set d_net       [new_net eco_filter_off_d]
set either_n    [new_net eco_force_either_n]
set read_net    [new_net eco_read_data_1]

# Port buffer for reg_wdata[1], which release 1.0 left unread
wire $wdata_buffer [list A $wdata_port Y $wdata_net]

# filter_off_q: 0 at reset, loaded from reg_wdata[1] by a CONTROL write.
# The flop holds its value inverted on QN, as every scan flop here does.
wire $filter_value [list A $filter_n Y $filter_net]
wire $filter_load  [list A1 $write_control A2 $wdata_net B1 $write_control_n B2 $filter_net Y $load_net]
wire $filter_reset [list A $not_reset B $load_net Y $d_net]
wire $filter_off   [list CLK $clock_leaf D $d_net SE $scan_enable SI $force_full_n QN $filter_n]

# Scan: the new flop follows force_full_q in its chain.
$scan_next disconnect
$scan_next connect $filter_n

# force_full = force_full_q | filter_off_q, as its inverse for the flag's cone
wire $force_either [list A $force_full_n B $filter_n Y $either_n]
$flag_load disconnect
$flag_load connect $either_n

# Read data bit 1 of CONTROL
wire $read_control [list A1 $take A2 $control_address A3 $filter_net B $read_select Y $read_net]
set read_d [$read_flop findITerm D]
$read_d disconnect
$read_d connect $read_net

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Each cell starts beside the cells it joins, and legalisation moves only the
# new cells into free sites.
proc place_near {cell x y} {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
lassign [$force_flop getLocation] force_x force_y
lassign [$read_flop getLocation] read_x read_y
set wdata_pin [lindex [[lindex [[$block findBTerm {reg_wdata[1]}] getBPins] 0] getBoxes] 0]

place_near $filter_off   $force_x $force_y
place_near $filter_value $force_x $force_y
place_near $filter_load  $force_x $force_y
place_near $filter_reset $force_x $force_y
place_near $force_either $force_x $force_y
place_near $read_control $read_x $read_y
place_near $wdata_buffer [$wdata_pin xMin] [$wdata_pin yMax]

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
        puts "eco: added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------
# Every net on a new cell, or whose pins changed, loses its wires.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [list $force_full_n $read_select] {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    set routed [$net getWire]
    if {$routed ne "NULL"} { odb::dbWire_destroy $routed }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $reports/function_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db      $eco_dir/7_function.odb
write_def     $eco_dir/7_function.def
write_verilog $eco_dir/7_function.v

