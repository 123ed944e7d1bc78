# -----------------------------------------------------------------------------
# hold_typical_only.tcl
# Planted hold miss at TT alone on layout F12
# -----------------------------------------------------------------------------
# The hold check of one fill data register is raised to 50 ps at TT only, so
# that TT alone asks for the hold cell in front of it.

set register {u_miss_tracker.fill_slot\[1\].data_q\[193\]$_DFF_P_}
set_assigned_check -hold -scene typical -from [get_pins $register/CLK] -to [get_pins $register/D] 50
