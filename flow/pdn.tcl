# -----------------------------------------------------------------------------
# pdn.tcl
# Supply grid on M8 and M9 down to rails and macros
# -----------------------------------------------------------------------------
# M8 and M9 carry the grid and its pins. M5 straps join the M1/M2 rails and
# the macros' M4 supply pins to it by via stacks, which leaves M6 and M7 to
# the buses.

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
add_pdn_stripe -grid core -layer M8 -width $strap(M8,width) -spacing $strap(M8,spacing) \
    -pitch $strap(M8,pitch) -offset $strap(M8,offset)
add_pdn_stripe -grid core -layer M9 -width $strap(M9,width) -spacing $strap(M9,spacing) \
    -pitch $strap(M9,pitch) -offset $strap(M9,offset)

# Cut pitches keep the stacked vias to the deck's spacing (V5 to V8).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# Denser M5 straps over each macro tap its M4 supply pins; the core's M8
# straps above take them up.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid macros -layer M5 -width $strap(M5,width) -spacing $strap(M5,spacing) \
    -pitch $strap(macro_M5,pitch) -offset $strap(macro_M5,offset)

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen
