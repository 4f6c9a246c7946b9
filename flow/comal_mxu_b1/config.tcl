# Comal-MXU metal-only revision B1 settings

# B0's settings, whose final layout the revision starts from
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_b0 config.tcl]
