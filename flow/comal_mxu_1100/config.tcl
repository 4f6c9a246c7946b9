# Comal-MXU speed grade settings

# the low-power level's settings, then what the speed grade changes
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_lp config.tcl]

## placement

# Each PE row is fenced into its own band of the array for global placement, in row order. With
# the halves alone, the low-power placement left rows 6 and 7 with their last column at the array's
# west side, and drew unit 1's row buffers and their gates 80 um west of the unit, so its clock
# tree crossed an SRAM with a root branch that overflowed global routing at 909 ps.
set row_bands 1

## routing

# Global routing may leave one gcell over capacity, no more. With the gate enables' registers beside
# their gates, one gcell edge in the middle of the array (83.2, 42.8 um) is one track over the
# adjusted capacity on M6, where two row gates' clock trunks cross it, with tracks free at the full
# capacity. Detailed routing has room for it, and its check still stops on any fault.
set route_overflow_limit 1

## repair

# Setup slack is kept for the faster clock rather than given back as smaller cells.
unset power_recovery_percent

# Hold is repaired at global routing 5 ps past the check. On the first routed layout at 909 ps, of
# the 7,314 endpoints within 20 ps of hold on the global routes, 99% lost at most 4.8 ps of hold
# slack once the wires were extracted, and the median gained 0.2 ps. The ECO stage repairs the last
# 1% on the extracted wires.
set hold_margin 5

## parasitics

# Routed wires are extracted as sign-off extracts them. The router's own extraction read the worst
# setup path 10 ps below sign-off (35.9 against 46.3 ps) and hold 2.2 ps above it, and on the layout
# of the reset changes the ECO stage read +2.3 ps of hold at an end where sign-off read -0.27 ps
# (u_pe.odd_value[9] of row 6 into g_rmw[1].u_rmw.entry[113]).
set timing_as_signoff 1

## ECO

# The ECO stage takes out the hold buffers that the final extraction shows are not needed in any
# mode or at either corner, keeping the repair's hold margin on every path without each, and times
# again. On the first routed layout 1,073 of 3,669 hold buffers met hold with that margin without
# any hold buffer on their paths.
set eco_hold_removal_margin 5

## hand-off views

# The constraint views name the register for the port budgets on the extracted tree.
set views_constraints_on_extraction 1
