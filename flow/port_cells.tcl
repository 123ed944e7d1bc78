# -----------------------------------------------------------------------------
# port_cells.tcl
# Port buffers kept out of hold padding
# -----------------------------------------------------------------------------

# Hold repair at a port input would otherwise turn the port's buffer into a
# delay cell, which pads well beyond the margin at FF and costs that many
# times over at SS. The buffers are held while delay cells are allowed, so
# that repair pads behind them only as far as hold needs.
proc hold_port_buffers {hold} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch $hold
            incr count
        }
    }
    return $count
}
