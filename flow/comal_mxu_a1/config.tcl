# Comal-MXU revision A1 settings

# A0's settings: A1 is laid out from its own netlist in A0's floorplan
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_a0 config.tcl]
