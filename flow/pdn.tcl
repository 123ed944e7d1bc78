# -----------------------------------------------------------------------------
# pdn.tcl
# Supply grid on M8 and M9 down to rails and macros
# -----------------------------------------------------------------------------
# M8 and M9 carry the grid and its pins. M5 straps join the M1/M2 rails and
# the macros' M4 supply pins. Narrow M6 straps under each M8 strap and M7
# straps under each M9 strap carry the current between them: a bare M5-to-M8
# via stack leaves M6 and M7 pads as tall as the M8 strap, which breaks the
# deck's maximum M6 width (640 nm) and its V7 enclosure. At 0.288 um (an odd
# multiple of the minimum width) each takes about 7% of its layer's tracks,
# and the rest of M6 and M7 stays with the buses.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap(M5,width) -spacing $strap(M5,spacing) \
    -pitch $strap(M5,pitch) -offset $strap(M5,offset)
add_pdn_stripe -grid core -layer M6 -width $strap(M6,width) -spacing $strap(M6,spacing) \
    -pitch $strap(M6,pitch) -offset $strap(M6,offset)
add_pdn_stripe -grid core -layer M7 -width $strap(M7,width) -spacing $strap(M7,spacing) \
    -pitch $strap(M7,pitch) -offset $strap(M7,offset)
add_pdn_stripe -grid core -layer M8 -width $strap(M8,width) -spacing $strap(M8,spacing) \
    -pitch $strap(M8,pitch) -offset $strap(M8,offset)
add_pdn_stripe -grid core -layer M9 -width $strap(M9,width) -spacing $strap(M9,spacing) \
    -pitch $strap(M9,pitch) -offset $strap(M9,offset)

# Cut pitches keep the via arrays to the deck's spacing: V6 and V7 need
# 45 nm between cuts of 32 nm, V8 needs more.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# Denser M5 straps over each macro tap its M4 supply pins; the core's M6
# straps above take them up.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid macros -layer M5 -width $strap(M5,width) -spacing $strap(M5,spacing) \
    -pitch $strap(macro_M5,pitch) -offset $strap(macro_M5,offset)

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
