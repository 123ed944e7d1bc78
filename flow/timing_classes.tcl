# -----------------------------------------------------------------------------
# timing_classes.tcl
# Failing setup endpoints by class at a given period
# -----------------------------------------------------------------------------
# CLASS_DB and CLASS_SPEF name the layout and its sign-off parasitics,
# CLASS_PERIOD the period in ps and CLASS_NAME the report. The func mode is
# timed at SS with the grade's budgets.

set ::clock_tree_built 1
set clock_period_ps $::env(CLASS_PERIOD)
set database $::env(CLASS_DB)
source flow/corners.tcl

read_signoff_parasitics $::env(CLASS_SPEF) constraints/func.sdc

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# A path's class is the kind of its start and end: a port by its name, a
# macro by its role, a register by its unit.
array set macro_role {
    fakeram_256x64  "data macro"
    fakeram7_128x64 "tag macro"
    fakeram7_256x34 "region macro"
}

proc end_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return "port [regsub {\[.*} $name {}]"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[info exists ::macro_role($master)]} { return $::macro_role($master) }
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} { return $unit }
    return top
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 0.0 }
    return $late
}

proc location {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    list [$box xCenter] [$box yCenter]
}

# The worst path of a class: logic levels, cell and wire delay, SLVT cells,
# launch and capture clock, and the distance from start to end
proc path_figures {path} {
    set levels 0
    set cell 0.0
    set wire 0.0
    set slvt 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input" || [llength [get_ports -quiet [get_full_name $pin]]]} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
                incr levels
                if {[string match *_SL [get_property [get_cells -of_objects $pin] ref_name]]} { incr slvt }
            }
        }
        set previous $arrival
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch 0.0
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
        set launch [clock_arrival [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input && is_clock"]]
    }
    set capture 0.0
    if {![llength [get_ports -quiet [get_full_name $end]]]} {
        set capture [clock_arrival [get_property $path endpoint_clock_pin]]
    }
    lassign [location $start] x1 y1
    lassign [location $end] x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
    list $levels $cell $wire $slvt $launch $capture $distance
}

# -----------------------------------------------------------------------------
# Endpoints under the threshold
# -----------------------------------------------------------------------------
set threshold [expr {[info exists ::env(CLASS_THRESHOLD)] ? $::env(CLASS_THRESHOLD) : 20}]
set classes [dict create]
set ends 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $threshold] {
    set key [list [end_kind [get_property $path startpoint]] [end_kind [get_property $path endpoint]]]
    set slack [get_property $path slack]
    incr ends
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 0 0.0 $slack $path]
    }
    lassign [dict get $classes $key] count failing total worst worst_path
    incr count
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_path $path
    }
    dict set classes $key [list $count $failing $total $worst $worst_path]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set rows {}
dict for {key figures} $classes {
    lassign $figures count failing total worst path
    lappend rows [concat $key [list $count $failing $total $worst] [path_figures $path] \
                      [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
}
set name $::env(CLASS_NAME)
set out [open $reports/classes_$name.rpt w]
puts $out "# Setup classes of [file tail $database] at $clock_period_ps ps, func mode, SS, ends under $threshold ps"
puts $out [format "%-22s %-22s %5s %5s %9s %8s %6s %7s %7s %4s %7s %7s %6s" \
               start end ends fail "tns ps" "wns ps" levels "cell" "wire" slvt launch capture "um"]
foreach row [lsort -real -index 5 $rows] {
    lassign $row start end count failing total worst levels cell wire slvt launch capture distance
    puts $out [format "%-22s %-22s %5d %5d %9.1f %+8.1f %6d %7.1f %7.1f %4d %7.1f %7.1f %6.1f" \
                   $start $end $count $failing $total $worst $levels $cell $wire $slvt $launch $capture $distance]
}
puts $out ""
puts $out "# Worst path of each class"
foreach row [lsort -real -index 5 $rows] {
    puts $out [format "%-22s %-22s %+8.1f  %s -> %s" [lindex $row 0] [lindex $row 1] [lindex $row 5] \
                   [lindex $row end-1] [lindex $row end]]
}
close $out
puts [exec cat $reports/classes_$name.rpt]
puts [format "timing_classes: %d ends under %s ps in %d classes" $ends $threshold [dict size $classes]]
