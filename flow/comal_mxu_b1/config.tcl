# Comal-MXU revision B1 settings

# B0's settings: B1 is laid out from its own netlist in B0's floorplan
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_b0 config.tcl]
