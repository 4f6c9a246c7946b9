# Comal-MXU speed grade settings

# the low-power level's settings, then what the speed grade changes
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_lp config.tcl]

## routing

# Global routing must end without overflow before detailed routing.
set route_overflow_limit 0

## repair

# Setup slack is kept for the faster clock rather than given back as smaller cells.
unset power_recovery_percent
