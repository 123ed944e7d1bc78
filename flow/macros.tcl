# -----------------------------------------------------------------------------
# macros.tcl
# Tag column, region copies and data array by query
# -----------------------------------------------------------------------------
# Every macro has its pins on the left edge, so R0 faces them west and MY
# faces them east. Instances are found by master and their index is read from
# the instance path.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set size([$master getName]) [list [expr {double([$master getWidth]) / $dbu}] \
                                      [expr {double([$master getHeight]) / $dbu}]]
    switch [$master getName] {
        fakeram_256x64 {
            if {![regexp {bank\D*(\d+)} $name -> bank] || ![regexp {column\D*(\d+)} $name -> column]} {
                error "data macro $name has no bank and column index"
            }
            set data_macros($bank,$column) $name
        }
        fakeram7_128x64 {
            if {![regexp {way\D*(\d+)} $name -> way]} { error "tag macro $name has no way index" }
            set tag_macros($way) $name
        }
        fakeram7_256x34 {
            if {![regexp {copy\D*(\d+)} $name -> copy]} { error "region macro $name has no copy index" }
            set region_macros($copy) $name
        }
        default {
            error "macro $name of [$master getName] has no place in the floorplan"
        }
    }
}
if {[array size data_macros] != 16 || [array size tag_macros] != 4 || [array size region_macros] != 4} {
    error "expected 16 data, 4 tag and 4 region macros, found [array size data_macros], [array size tag_macros] and [array size region_macros]"
}

lassign $size(fakeram_256x64)  data_width   data_height
lassign $size(fakeram7_128x64) tag_width    tag_height
lassign $size(fakeram7_256x34) region_width region_height

# -----------------------------------------------------------------------------
# Tag column
# -----------------------------------------------------------------------------
# Ways 0 and 1 face bank 0, ways 2 and 3 bank 1, pins west to the request logic.
set tag_x   [expr {$core_llx + $request_depth}]
set array_y [expr {$core_lly + $array_south}]

for {set way 0} {$way < 4} {incr way} {
    place_macro -macro_name $tag_macros($way) -orientation R0 \
        -location [list $tag_x [expr {$array_y + $way * ($tag_height + $tag_gap)}]]
}
set tag_top [expr {$array_y + 4 * $tag_height + 3 * $tag_gap}]

# -----------------------------------------------------------------------------
# Region copies
# -----------------------------------------------------------------------------
# Two mirrored pairs above the tag column, centred on it, each pair facing a
# channel that holds its address multiplexer and compare.
set region_pair  [expr {2 * $region_width + $region_channel}]
set region_span  [expr {2 * $region_pair + $back_gap}]
set region_x     [expr {$tag_x + $tag_width / 2 - $region_span / 2}]
set region_y     [expr {$tag_top + $region_gap}]

for {set copy 0} {$copy < 4} {incr copy} {
    set pair [expr {$copy / 2}]
    set x [expr {$region_x + $pair * ($region_pair + $back_gap)}]
    if {$copy % 2} {
        place_macro -macro_name $region_macros($copy) -orientation R0 \
            -location [list [expr {$x + $region_width + $region_channel}] $region_y]
    } else {
        place_macro -macro_name $region_macros($copy) -orientation MY -location [list $x $region_y]
    }
}

# -----------------------------------------------------------------------------
# Data array
# -----------------------------------------------------------------------------
# Columns 2p and 2p+1 are mirrored about the channel of pair p, which holds
# their write multiplexers, merge and read registers. Bank 0 is the south row.
set array_x     [expr {$tag_x + $tag_width + $tag_gap_east}]
set data_pair   [expr {2 * $data_width + $pair_channel}]
set column_x    {}

for {set column 0} {$column < 8} {incr column} {
    set pair [expr {$column / 2}]
    set x [expr {$array_x + $pair * ($data_pair + $back_gap)}]
    if {$column % 2} {
        set x [expr {$x + $data_width + $pair_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    lappend column_x $x
    for {set bank 0} {$bank < 2} {incr bank} {
        place_macro -macro_name $data_macros($bank,$column) -orientation $orientation \
            -location [list $x [expr {$array_y + $bank * ($data_height + $bank_gap)}]]
    }
}
set array_east [expr {[lindex $column_x end] + $data_width}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
