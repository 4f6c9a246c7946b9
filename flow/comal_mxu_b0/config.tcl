# Comal-MXU base revision B0 settings

# the base revision A0's settings, then what B0 changes
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_a0 config.tcl]

# A banks in the kit's single-port 128x64, which has the timing arcs and clock-edge energy of the 256x64
lappend macro_lefs $platform_dir/lef/fakeram7_128x64.lef
foreach corner {slow fast typical} {
  lappend ${corner}_libs $platform_dir/lib/NLDM/fakeram7_128x64.lib
}

## floorplan

# Outline fixed from B0's synthesized area at 909 ps (6,295.6 um2 of cells and 3,250.4 um2 of macros)
# at 65% of the core, die 1.5:1 with the 2.16 um margin: a core of 2,769 sites by 364 rows
set die_size {153.846 102.600}

# The A banks stand in the feeder columns without facing each other: the outer one at the bottom
# of its column, pins east, and the inner one right below the inner B bank, pins west. Each A pin
# edge then faces free rows across the channel, which hold its hold buffers and the fill registers.
set feed_a_master fakeram7_128x64
set feed_inner_a_below_b 1

# Pins keep the edges and the order along each edge that the dense level's view gives them, in
# this smaller die. An edge's pins keep their spacing where the span between the macros allows,
# and are drawn closer in order where it does not.
unset pin_reference_lef
set pin_order_lef [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  views comal_mxu_dense.lef]

## power grid

# Eight M9 pairs, one pin of each net in each, span the 149.53 um core as on the dense level: seven
# pitches of 20.5 um and a pair of 5.2 um from 1.8 um inside the west core edge.
set strap_m9 {width 1.6 spacing 2.0 pitch 20.5 offset 1.8}

## placement

# The PE fences take the array's own room between the west band and the east halos, 1 um from each.
# The PE cells' share of the free area would need 71.6 um against 70.4 um of room.
set fence_east_gap 1.0

# The sum units and the drain are fenced into the east band for global placement. Without the fence
# the placer met its density in the smaller east band by moving the sum units' row buffers and
# pointers into the free rows of the west band, 90 um from their SRAMs, and their wires crossed the
# array and overflowed global routing over the south-west sum bank.
set east_units {{g_rmw\[*\].*} u_drain.*}

# With the PE cells at 78.5% of their fences, timing-driven placement alone left two gcells on the
# core clock's trunk in row 4 one track over capacity at global routing. Routability-driven placement
# spreads the cells of the crowded gcells.
set place_routability 1

## repair

# Global routing repairs hold to the 6 ps goal and no further, and the ECO stage repairs on the
# extracted wires what extraction takes below it (A0's floor of 6.5 ps and aim of 7 ps). On the
# first routed layout, of the 6,421 register endpoints within 20 ps of hold at global routing, 99%
# lost at most 2.7 ps once extracted as sign-off extracts them, and the 192 fill-word registers
# behind the fill port lost 8.1 ps at the median, since the port budgets are read again against
# the extracted tree.
set hold_margin 6

# Both repairs place more buffers than the paths need: global routing's left no end under 7.6 ps,
# and the ECO stage's added 936 buffers for 96 ends. The ECO stage therefore takes out each hold
# buffer whose worst path keeps the floor without it, and then puts back only the removed buffers
# on paths that the removal left under the floor, at their places, before any new repair. With
# A0's removal margin of 8 ps, 350 of 1,729 hold buffers (20.2%) kept 6 ps of hold without any hold
# buffer at the final extraction, and at 6 or 6.5 ps without putting back, the repair after the
# removal placed more buffers than it had taken out (28.4% and 30.0%).
set eco_hold_removal_margin 6.5
set eco_hold_restore 1
