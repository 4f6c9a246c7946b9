# Comal-MXU revision B1 settings

# B0's settings: B1 is laid out from its own netlist in B0's floorplan
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_b0 config.tcl]

## ECO

# The ECO stage holds hold to 7.0 ps and repairs to 7.5 ps. At B0's floor of 6.5 ps it ended at
# 6.5 ps on write_sum into the south-east register file's data pins, where sign-off read 5.85 ps.
set eco_hold_floor 7.0
set eco_hold_margin 7.5
