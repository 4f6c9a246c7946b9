# Comal-MXU metal-only revision settings

# the base revision's settings, whose final layout the revision starts from
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_a0 config.tcl]
