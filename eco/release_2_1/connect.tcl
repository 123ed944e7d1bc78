# -----------------------------------------------------------------------------
# connect.tcl
# Notice filter-off bit wired from spare cells
# -----------------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# -----------------------------------------------------------------------------
# Netlist access
# -----------------------------------------------------------------------------
# Names hold escaped brackets, so they are matched with the escapes removed.
proc inst {pattern} {
    set found [$::block findInst $pattern]
    if {$found ne "NULL"} { return $found }
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matches {}
    foreach candidate [$::block getInsts] {
        if {[string match $glob [string map {\\ {}} [$candidate getName]]]} { lappend matches $candidate }
    }
    if {[llength $matches] != 1} { error "eco: [llength $matches] instances match $pattern" }
    return [lindex $matches 0]
}

proc iterm {inst_name pin} {
    set term [[inst $inst_name] findITerm $pin]
    if {$term eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    return $term
}

proc net_of {inst_name pin} {
    set net [[iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is open" }
    return $net
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc master_of {term} {
    return [[[$term getInst] getMaster] getName]
}

proc loads {net} {
    set result {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend result $term }
    }
    return $result
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Polarity of net against source through buffers and inverters: 1 equal,
# 0 inverted, error if the chain holds any other cell.
proc polarity {net source} {
    set level 1
    while {$net ne $source} {
        set term [driver $net]
        if {$term eq "NULL"} { error "eco: [$net getName] does not reach [$source getName]" }
        set master [master_of $term]
        if {[string match INV* $master]} {
            set level [expr {1 - $level}]
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            error "eco: [$net getName] reaches [$source getName] through $master"
        }
        set net [[[$term getInst] findITerm A] getNet]
    }
    return $level
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc attach {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $term disconnect
    }
    $term connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    touch $net
    return $net
}

# Spares leave dont_touch so that their pins can be wired, and are listed
# with their function for the spare report and the floorplan check.
set used_spares {}

proc spare {name function} {
    set cell [inst $name]
    if {![string match spare_* [$cell getName]]} { error "eco: $name is no spare" }
    foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            error "eco: spare $name already drives [[$term getNet] getName]"
        }
    }
    $cell setDoNotTouch 0
    lappend ::used_spares [list $name [[$cell getMaster] getName] $function]
    return $name
}

# -----------------------------------------------------------------------------
# Nets of CONTROL bit 1
# -----------------------------------------------------------------------------
# The bit 1 register's load gate gives the write strobe, its inverse and the
# inverted reset: AO33 of (rn, ~wc, q) and (rn, wdata[1], wc).
set bit1       u_register_port.filter_off_q*
set bit1_qn    [net_of $bit1 QN]
set load_gate  [driver [net_of $bit1 D]]
if {![string match AO33* [master_of $load_gate]]} { error "eco: bit 1 is loaded by [master_of $load_gate]" }
set load_cell  [[$load_gate getInst] getName]
set wdata1     [[$block findBTerm "reg_wdata\[1\]"] getNet]

set strobe ""
set reset_n ""
foreach group {{A1 A2 A3} {B1 B2 B3}} {
    foreach pin $group { set in($pin) [net_of $load_cell $pin] }
}
if {$in(A1) ne $in(B1)} { error "eco: bit 1 load gate has no shared reset term" }
set reset_n $in(A1)
foreach {data other} [list B2 B3 B3 B2 A2 A3 A3 A2] {
    if {[catch {polarity $in($data) $wdata1} level] == 0 && $level == 1} {
        set strobe $in($other)
    }
}
if {$strobe eq ""} { error "eco: no write strobe beside reg_wdata\[1\]" }
set strobe_n ""
foreach pin {A2 A3 B2 B3} {
    set term [driver $in($pin)]
    if {$term ne "NULL" && [string match INV* [master_of $term]]
        && [[[$term getInst] findITerm A] getNet] eq $strobe} {
        set strobe_n $in($pin)
    }
}
if {$strobe_n eq ""} { error "eco: no inverted write strobe on the bit 1 load gate" }
set reset_reg [net_of rst_n_q* QN]
if {[polarity $reset_n $reset_reg] != 0} { error "eco: [$reset_n getName] is not the inverted reset" }
puts "eco: write strobe [$strobe getName], inverse [$strobe_n getName], inverted reset [$reset_n getName]"

# -----------------------------------------------------------------------------
# Read multiplexer of bit 2
# -----------------------------------------------------------------------------
# read_data_q[2] loads ~(take & a & b | ~read_data_q[2] & ~take) through an
# AO32 and an inverter. The take input of that AO32 carries the new term.
set read_reg   {u_register_port.read_data_q[2]*}
set read_inv   [driver [net_of $read_reg D]]
if {![string match INV* [master_of $read_inv]]} { error "eco: read_data_q\[2\] is loaded by [master_of $read_inv]" }
set read_gate  [driver [[[$read_inv getInst] findITerm A] getNet]]
if {![string match AO32* [master_of $read_gate]]} { error "eco: read multiplexer is [master_of $read_gate]" }
set read_cell  [[$read_gate getInst] getName]
set take_reg   [net_of u_register_port.take_q* QN]
if {[net_of $read_cell B1] ne [net_of $read_reg QN]} { error "eco: read multiplexer does not hold on B1" }
if {[polarity [net_of $read_cell A1] $take_reg] != 0} { error "eco: read multiplexer's A1 is not the take" }
set take [net_of $read_cell A1]

# The CONTROL read select is the decode on the bit 1 strobe's AND3 whose
# inverse also gates bit 1 into its own read multiplexer.
set strobe_gate [driver $strobe]
set select_n {}
foreach term [[$strobe_gate getInst] getITerms] {
    if {![$term isInputSignal]} continue
    set decode [$term getNet]
    foreach load [loads $decode] {
        if {![string match INV* [master_of $load]]} continue
        set inverse [[[$load getInst] findITerm Y] getNet]
        foreach user [loads $inverse] {
            if {[string match OA332* [master_of $user]]} { lappend select_n $inverse }
        }
    }
}
set select_n [lsort -unique $select_n]
if {[llength $select_n] != 1} { error "eco: [llength $select_n] candidates for the inverted CONTROL read select" }
puts "eco: take [$take getName], inverted read select [$select_n getName]"

# -----------------------------------------------------------------------------
# Filter entries
# -----------------------------------------------------------------------------
# Each valid bit enters its entry's compare on one gate, either directly as
# QN or through an inverter. The other loads build the valid bits' own next
# state and keep the ungated bit.
proc feeds_valid {term} {
    set out [[$term getInst] findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
    foreach load [loads [$out getNet]] {
        if {[string match u_notice_unit.filter_valid* [[$load getInst] getName]]} { return 1 }
    }
    return 0
}

set compare {}
for {set entry 0} {$entry < 4} {incr entry} {
    set valid_qn [net_of u_notice_unit.filter_valid\[$entry\]* QN]
    set found {}
    foreach net [list $valid_qn] {
        foreach load [loads $net] {
            set master [master_of $load]
            if {[string match SDF* $master]} continue
            if {[string match INV* $master]} {
                foreach user [loads [[[$load getInst] findITerm Y] getNet]] {
                    if {![string match SDF* [master_of $user]] && ![feeds_valid $user]} {
                        lappend found [list $user 1]
                    }
                }
            } elseif {![feeds_valid $load]} {
                lappend found [list $load 0]
            }
        }
    }
    set cells [lsort -unique [lmap item $found { [[lindex $item 0] getInst] getName }]]
    if {[llength $cells] != 1} { error "eco: entry $entry enters [llength $cells] compare gates" }
    puts "eco: entry $entry compare [join [lmap item $found { pin_name [lindex $item 0] }]] polarity [lindex $found 0 1]"
    lappend compare [list $entry $valid_qn $found]
}

# -----------------------------------------------------------------------------
# Scan chain and clock
# -----------------------------------------------------------------------------
set chain_from {u_register_port.increments_q[24]*}
set link [net_of $chain_from QN]
set chain_to {}
foreach load [loads $link] {
    if {[[$load getMTerm] getName] eq "SI"} { lappend chain_to [[$load getInst] getName] }
}
if {[llength $chain_to] != 1 || ![string match {*increments_q*26\\]*} $chain_to]} {
    error "eco: increments_q\[24\] feeds $chain_to in scan"
}
set chain_to [lindex $chain_to 0]
set leaf   [net_of $chain_to CLK]
set enable [net_of $chain_to SE]

# The leaf must reach the clock port through buffers and inverters only.
set clock_root [[$block findBTerm clk] getNet]
polarity $leaf $clock_root
puts "eco: clock leaf [$leaf getName], scan enable [$enable getName]"

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
set bit_flop   [spare spare_02_sdfhx1_l_0 "CONTROL bit 2 register"]
set bit_inv    [spare spare_02_invx2_l_0 "CONTROL bit 2 true output"]
set load_mux   [spare spare_02_ao22x1_l_0 "CONTROL bit 2 load multiplexer"]
set reset_and  [spare spare_02_and2x2_l_0 "CONTROL bit 2 reset"]
set read_term  [spare spare_02_oa21x2_l_0 "CONTROL bit 2 read-back"]
set port_buf   [spare spare_00_hb1xp67_l_0 "reg_wdata\[2\] input buffer"]
set filter_nor [list [spare spare_07_nor2x1_l_0 "filter entry 0 qualifier"] \
                    [spare spare_07_nor2x1_l_1 "filter entry 1 qualifier"] \
                    [spare spare_07_nor2x1_l_2 "filter entry 2 qualifier"]]
set filter_or  [spare spare_07_or2x2_l_1 "filter entry 3 qualifier"]

# -----------------------------------------------------------------------------
# Register bit
# -----------------------------------------------------------------------------
set wdata2 [[$block findBTerm "reg_wdata\[2\]"] getNet]
if {[llength [loads $wdata2]] != 0} { error "eco: reg_wdata\[2\] is read already" }

set wdata2_buffered [new_net eco_notice_filter_wdata]
set bit_n           [new_net eco_notice_filter_off_n]
set bit             [new_net eco_notice_filter_off]
set load_value      [new_net eco_notice_filter_load]
set next_value      [new_net eco_notice_filter_next]
set read_take       [new_net eco_notice_filter_read_take]

attach [iterm $port_buf A] $wdata2
attach [iterm $port_buf Y] $wdata2_buffered

attach [iterm $load_mux A1] $strobe_n
attach [iterm $load_mux A2] $bit
attach [iterm $load_mux B1] $strobe
attach [iterm $load_mux B2] $wdata2_buffered
attach [iterm $load_mux Y]  $load_value

attach [iterm $reset_and A] $load_value
attach [iterm $reset_and B] $reset_n
attach [iterm $reset_and Y] $next_value

attach [iterm $bit_flop D]   $next_value
attach [iterm $bit_flop CLK] $leaf
attach [iterm $bit_flop SE]  $enable
attach [iterm $bit_flop SI]  $link
attach [iterm $bit_flop QN]  $bit_n
attach [iterm $chain_to SI]  $bit_n

attach [iterm $bit_inv A] $bit_n
attach [iterm $bit_inv Y] $bit

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# The AO32's take term is forced low when CONTROL is read with the bit set,
# so the inverted output loads a 1.
attach [iterm $read_term A1] $bit_n
attach [iterm $read_term A2] $select_n
attach [iterm $read_term B]  $take
attach [iterm $read_term Y]  $read_take
attach [iterm $read_cell A1] $read_take

# -----------------------------------------------------------------------------
# Filter qualifier
# -----------------------------------------------------------------------------
# A valid bit entering as itself is gated by NOR2(~valid, bit), one entering
# inverted by OR2(~valid, bit).
set nor_index 0
foreach item $compare {
    lassign $item entry valid_qn found
    set level [lindex $found 0 1]
    if {$level == 1} {
        set gate [lindex $filter_nor $nor_index]
        incr nor_index
    } else {
        set gate $filter_or
    }
    set gated [new_net eco_notice_filter_valid_$entry]
    attach [iterm $gate A] $valid_qn
    attach [iterm $gate B] $bit
    attach [iterm $gate Y] $gated
    foreach pair $found {
        if {[lindex $pair 1] != $level} { error "eco: entry $entry enters its compare in both polarities" }
        attach [lindex $pair 0] $gated
    }
}

# -----------------------------------------------------------------------------
# Hold pads
# -----------------------------------------------------------------------------
# The new sink and the rerouted nets left four port-input registers 0.1 to
# 0.25 ps under the 6 ps hold margin at FF, so each gets a delay spare at D.
set pad_index 0
foreach {endpoint cell} {
    {u_register_port.address_q[8]*}    spare_02_hb1xp67_l_0
    {u_register_port.address_q[4]*}    spare_02_hb1xp67_l_1
    {u_register_port.address_q[1]*}    spare_03_hb1xp67_l_1
    {u_request_control.s0_data[325]*}  spare_03_hb1xp67_l_0
} {
    set pin    [iterm $endpoint D]
    set pad    [spare $cell "hold pad of [lindex [split $endpoint *] 0]"]
    set padded [new_net eco_hold_pad_$pad_index]
    attach [iterm $pad A] [$pin getNet]
    attach [iterm $pad Y] $padded
    attach $pin $padded
    incr pad_index
}

# -----------------------------------------------------------------------------
# Touched wires
# -----------------------------------------------------------------------------
set names [lsort [dict keys $touched]]
set out [open $eco_dir/touched_nets.txt w]
foreach name $names {
    set net [dict get $touched $name]
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out $name
}
close $out
puts "eco: [llength $names] nets touched"

set out [open $eco_dir/spares_used.txt w]
foreach item $used_spares {
    puts $out [join $item "\t"]
}
close $out
puts "eco: [llength $used_spares] spares used"

write_db      $eco_dir/7_1_connect.odb
write_def     $eco_dir/7_1_connect.def
