# Comal-MXU metal-only revision settings

# the base revision's settings, whose final layout the revision starts from
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_a0 config.tcl]

## metal-only change

# Old wiring stays, as on B1: a touched net that gains a load keeps its wiring and gets a branch from
# it, one that loses a load loses only the wiring that led to that pin, and only new nets and nets
# whose kept wiring would still run over a lost pin are routed whole. The new wiring lies on M2 to M7
# at the default rule, kept out of the clock rule's spacing. Touched nets routed whole under the clock
# rule came within the rule's spacing of the fill side's clock root in 8 places, which slowed that
# clock and took 0.29 ps of hold from fill_a_word[54].
set metal_keep_wiring 1
set metal_change_layers M2-M7

## timing of the change

# The timing stage holds hold to 6.0 ps plus the gap between its extraction and sign-off's, which
# A0 measured at its worst end (6.54 ps at the stage, 6.52 ps in sign-off). A metal-only change
# repairs a miss with a named spare, not a buffer.
set eco_hold_floor 6.05
