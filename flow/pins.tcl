# -----------------------------------------------------------------------------
# pins.tcl
# Port sides and bus slices from the data flow
# -----------------------------------------------------------------------------
# Pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the
# north and south edges. Needs the column and region places of macros.tcl.

set die_top    $die_height
set die_bottom 0

# Spreads the named ports evenly over [from, to] on one horizontal edge,
# alternating the two vertical pin layers.
proc spread_pins {ports from to y} {
    set count [llength $ports]
    set step  [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $::pin_layers_vertical [expr {$index % 2}]]
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
            -location [list [expr {$from + ($index + 0.5) * $step}] $y]
        incr index
    }
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# -----------------------------------------------------------------------------
# North: line slices above their columns
# -----------------------------------------------------------------------------
# Column c takes its own width and the half of its pair's channel that its
# pins face, so fill and store slices run straight down into that channel.
for {set column 0} {$column < 8} {incr column} {
    set x [lindex $column_x $column]
    if {$column % 2} {
        set from [expr {$x - $pair_channel / 2}]
        set to   [expr {$x + $data_width}]
    } else {
        set from $x
        set to   [expr {$x + $data_width + $pair_channel / 2}]
    }
    set low  [expr {64 * $column}]
    set high [expr {64 * $column + 63}]
    set slice [concat [bus_bits l2_fill_data $low $high] \
                      [bus_bits l2_req_data  $low $high] \
                      [bus_bits l2_req_mask  [expr {8 * $column}] [expr {8 * $column + 7}]]]
    spread_pins $slice $from $to $die_top
}

# -----------------------------------------------------------------------------
# North and south: notices
# -----------------------------------------------------------------------------
# Notices enter above the west pair of region copies and leave straight below,
# so the fixed three-cycle forward path runs down one vertical strip.
set notices_from $region_x
set notices_to   [expr {$region_x + $region_pair}]
spread_pins [concat ntc_in_valid  [bus_bits ntc_in_region  0 35]] $notices_from $notices_to $die_top
spread_pins [concat ntc_out_valid [bus_bits ntc_out_region 0 35]] $notices_from $notices_to $die_bottom

# -----------------------------------------------------------------------------
# South: clock
# -----------------------------------------------------------------------------
place_pin -pin_name clk -layer M5 -force_to_die_boundary \
    -location [list [expr {$die_width / 2}] $die_bottom]

# -----------------------------------------------------------------------------
# Remaining ports by prefix
# -----------------------------------------------------------------------------
set placed {}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} continue
    switch -glob $name {
        req_*   { dict lappend sides left   $name }
        rsp_*   { dict lappend sides right  $name }
        l2_*    { dict lappend sides top    $name }
        reg_*   - scan_* - rst_n { dict lappend sides bottom $name }
        default { error "port $name has no side" }
    }
}
dict for {side names} $sides {
    set_io_pin_constraint -pin_names $names -region $side:*
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
