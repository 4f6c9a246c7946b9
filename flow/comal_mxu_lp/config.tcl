# Comal-MXU low-power level settings

# the dense level's settings, then what the low-power level changes
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_dense config.tcl]

## floorplan

# Every signal pin stands where the dense level's committed view has it, so that this level can take
# the dense level's place on a die.
set pin_reference_lef [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  views comal_mxu_dense.lef]

## clock gates

# Besides the 13 group gates, the power changes put a gate in front of each SRAM clock pin and of
# each rarely loaded register bank: two shadow banks in each of the 40 PEs, and in each sum unit
# eight row-buffer entries and the completion counts.
set sram_gate_count 12
set bank_gate_count 98

## clock tree

# Each SRAM gate drives its macro pin through a buffer beside the macro, since the gate cell alone
# cannot hold the pin's slew.
set sram_clock_buffer BUFx4_ASAP7_75t_L

# While the trunk is built, two buffers stand behind each SRAM gate and are then taken out, so
# that the SRAM clock pins arrive about 40 ps ahead of the registers at the slow corner. This
# gives the SRAM inputs hold margin and the read path more time.
set sram_lead_buffers 2
set sram_lead_buffer BUFx2_ASAP7_75t_L

# Leaves aim at a slower edge than the libraries' pace, for fewer and larger leaf clusters. At the
# slow corner this stays well inside the 60 ps clock-pin slew that sign-off allows at typical.
set leaf_slew 45

## routing

# With the dense level's pins, global routing left one gcell over the inner B feeder bank one
# track over its three on M6, the only horizontal layer that crosses the macro there: a trunk
# branch to the feeder channel and a scan net. Detailed routing has room for it nearby, and its
# check still stops on any fault.
set route_overflow_limit 4

## repair

# Setup slack after the tree is given back as smaller cells.
set power_recovery_percent 100

# Hold is first repaired at global routing, on wires nearer the final ones than the placement's.
# In the first layout, repaired after the tree, 1,328 of 3,526 hold buffers were not needed on the
# extracted wires. The margin is half release 1.0's, since the ECO stage repairs the last misses
# on extracted wires.
set cts_hold_repair 0
set hold_margin 5

# The ECO stage reads the constraints again on the extracted wires, as sign-off does, so that the
# port budgets refer to the extracted tree. Read before extraction, they gave +1.7 ps of hold on
# the layout of a8a5c85, where sign-off read -3.4 ps on 26 input-port paths. Read after, the ECO
# stage reads -2.3 ps, and it repairs to release 1.0's margin of 2 ps.
set eco_constraints_on_extraction 1
