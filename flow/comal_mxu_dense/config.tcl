# Comal-MXU dense outline settings

# release 1.0's settings, then what the dense outline changes
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu config.tcl]

## floorplan

# 1.5:1 die at 65% of the same synthesized area (10,299.0 um2 of cells and macros),
# a core of 2,875 sites by 378 rows
set utilization 0.65
set die_size {159.570 106.380}

# pins as in the dense level's committed view
set pin_reference_lef [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  views comal_mxu_dense.lef]

# PE rows fenced into their halves of the array for global placement: rows 0 to 3 above the
# middle drain into RMW unit 0, rows 4 to 7 below it into unit 1
set row_pattern {u_array.g_row\[%d\].*}
set row_regions {
  upper {0 1 2 3}
  lower {4 5 6 7}
}

## power grid

# Eight M9 pairs, one pin of each net in each, span the 155.25 um core as in release 1.0: seven
# pitches of 21.4 um and a pair of 5.2 um make 155.0 um, from 1 um inside the west core edge.
# Seven VDD pins at 21.6 um left the east SRAM pairs 13.5 um from the nearest one, and VDD
# dropped 3.09% there.
set strap_m9 {width 1.6 spacing 2.0 pitch 21.4 offset 1.8}

## placement
set place_density 0.74
set vote_fanout_limit 64
set fence_west_gap 1.0

## clock tree

# The fabric clock's tree is brought to the core clock's mean insertion delay, so that shift-mode
# paths between the two clocks, which one tester clock drives, meet hold in the tree.
set fabric_latency_match 1
set fabric_latency_tolerance 10
set fabric_delay_buffer BUFx4_ASAP7_75t_L

## routing

# Global routing may leave one gcell over capacity. Over the south-east register file M6 is the only
# horizontal layer that crosses the macro, with two tracks after the adjustment, and three of the
# file's read address nets can meet there. Detailed routing has room nearby, and its check still
# stops on any fault.
set route_overflow_limit 1

## hand-off views

# timing models with the extracted wires
set views_read_parasitics 1
