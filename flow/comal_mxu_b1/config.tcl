# Comal-MXU metal-only revision B1 settings

# B0's settings, whose final layout the revision starts from
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_b0 config.tcl]

## metal-only change

# Old wiring stays: a touched net that gains a load keeps its wiring and gets a branch from it, one
# that loses a load loses only the wiring that led to that pin, and only new nets are routed whole.
# A net whose kept wiring would still stand by or run over a pin that it lost, as a spare tie's chain
# does over the spare gates, is routed whole too. The new wiring lies on M2 to M5 at the default
# rule, kept out of the clock rule's spacing, so that M1, V5 and the layers above keep B0's masks.
set metal_keep_wiring 1
set metal_change_layers M2-M5

# A spare tie net that only loses pins is routed whole on the change's layers. Pruned back, two such
# chains left a piece under M2's minimum area and a line end beside a held wire.
set metal_whole_nets {spare_\w+_tielo_\d+_net}

## timing of the change

# The timing stage holds hold to 6.0 ps plus the gap between its extraction and sign-off's, which
# B0 measured at its worst end (6.53 ps at the stage, 6.36 ps in sign-off). A metal-only change
# repairs a miss with a named spare, not a buffer.
set eco_hold_floor 6.2
