# -----------------------------------------------------------------------------
# pins.tcl
# Signal pins as the released layout holds them
# -----------------------------------------------------------------------------
# Release 3.0 replaces release 2.1 in the parent unchanged, so every signal
# pin takes the layer and shape that it has in the 2.1 layout. The supply
# pins come from the grid, as in that layout.

set tech [ord::get_db_tech]
set text [read [set file [open $released_pins]]]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> released_dbu] ||
    $released_dbu != [$block getDbUnitsPerMicron]} {
    error "pins: $released_pins is not in the block's database units"
}
if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> released_count section]} {
    error "pins: no PINS section in $released_pins"
}

set placed 0
foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    set name [lindex $entry 0]
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
        error "pins: cannot read pin $name of $released_pins"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of the released layout is no port of the design" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
}

set bare {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend bare [$bterm getName] }
}
if {[llength $bare]} { error "pins: [llength $bare] ports without a released pin: [lrange $bare 0 9]" }
puts "pins: $placed signal pins placed as in $released_pins"
