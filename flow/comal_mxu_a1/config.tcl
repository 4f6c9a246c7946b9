# Comal-MXU revision A1 settings

# A0's settings: A1 is laid out from its own netlist in A0's floorplan
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_a0 config.tcl]

## routing

# Global routing leaves four gcell edges one track each over the adjusted capacity on M6, along one
# strip at y = 43 um in the middle of the array, where the core clock's root trunk runs beside three
# gated trunks, with tracks free at the full capacity. Detailed routing has room for them, and its
# check still stops on any fault.
set route_overflow_limit 4
