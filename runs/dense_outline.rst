Dense outline: first layouts of comal_mxu_dense
===============================================

The dense level lays out the netlist of release 1.0 in a die of 159.570 x 106.380 um, 65% of the
core at the floorplan (section "Dense outline" of the specification). These runs took it from
the floorplan to a routed block and a first partial sign-off. The level was built with
``make LEVEL=comal_mxu_dense`` at commit 4bdf9a3, and again with eight M9 pairs at commit
8e442ef. Every stage ran with 8 threads.

Placement
---------

The PE rows are fenced into their halves for global placement only. The vote gave every cell a
unit in 5 rounds, and the fences took the PE cells' share of the free area::

    fences: units assigned in 5 rounds of votes
    placement: PE cells are 71.3% of the cell area, fences 71.1 um wide
    fences: upper at (50.6, 53.2) to (121.7, 104.2) um holds 17735 cells
    fences: lower at (50.6, 2.2) to (121.7, 53.2) um holds 17582 cells

A first attempt put only the registers of each row into two fences that spanned the whole core.
The global placer treats a fence as exclusive, and stopped with GPL-0303 because the other
cells had no rows left. The fences therefore hold every PE cell, by the vote, and leave the west
and east bands to the other units. After global placement the fences are removed, so the tree
and the repair buffers are free to land inside the array. The floorplan check found every
register of rows 0 to 3 above y = 53.19 um and every one of rows 4 to 7 below it (730 per row).
The placed design reached +106.4 ps of setup slack at the slow corner, with placement
parasitics.

The row targets of the floorplan check were seen to fail once, on release 1.0's placement read
with the dense level's targets, which has no fences::

    FAIL rows: PE row 0 above y = 58.320 um: 249 of 730 cells outside
    FAIL rows: PE row 4 below y = 58.320 um: 424 of 730 cells outside
    check_floorplan: 2 failed

Clock tree
----------

The fabric clock's tree was brought to the core clock's mean insertion delay with six BUFx4
buffers in series at its port::

    clock tree: hclk mean 90.7 ps against clk mean 243.2 ps at the slow corner, 0 delay buffers
    clock tree: hclk mean 114.6 ps against clk mean 243.2 ps at the slow corner, 1 delay buffers
    ...
    clock tree: hclk mean 235.3 ps against clk mean 243.2 ps at the slow corner, 6 delay buffers

The first try stopped with ODB-0370, since the tree's root buffer is kept as built and its input
could not be moved. The root is now released for the moment of the move. The ECO stage then
found nothing to repair in either mode, where release 1.0 adds 220 cells for shift-mode hold
between the clocks::

    eco: no violation in either mode at either corner, nothing to change

Routing
-------

Global routing had no overflow. The hottest place is the west edge between the feeder banks,
where the fill pins and the feeder channel meet. Nothing was changed for it, since it stayed
below what detailed routing can fill and the router's check came out clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Dense, first layout
   * - Global-route usage, all layers
     - 15.5%
     - 20.2%
   * - Busiest layer
     - M4, 25.5%
     - M4, 32.7%
   * - Tightest global-route cell
     - 78% at (6.8, 46.7) um
     - 88% at (11.4, 53.6) um
   * - Hold buffers after the tree and after global routing
     - 2,269 and 696 (2,965 in all)
     - 2,600 and 872 (3,472 in all)
   * - SLVT share after routing
     - 0.9%
     - 2.8%
   * - Wire length
     - 224,921 um
     - 237,142 um
   * - Router's check
     - 0 markers
     - 0 markers

Partial sign-off and the power grid
-----------------------------------

The sign-off command ran placement, grid, routing, electrical, slack, clocks and ir on the first
layout (``--only``, 4 cores). All passed but the drop on VDD::

    FAIL  ir           1 of 2 items passed, 1205 s
            fail drop/VDD: 3.0887 % (at most 3), 21.6 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
            note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 8 pin shapes on M9
    figures: die_area_um2=16975 core_area_um2=15845 cell_area_um2=7498.1 wire_length_um=2.3714e+05
      period_ns=1.111 setup_slack_ns=0.1415 hold_slack_ns=0.004027

With release 1.0's M9 pitch of 21.6 um, the 155.25 um core took eight VSS straps but only seven
VDD straps, since the eighth VDD strap fell outside the die. The nearest VDD pin to the
north-east SRAM pair was then 13.5 um away, while VSS had a pin on the east edge and dropped
2.21%. The M9 pitch was derived again for eight pairs across the core, seven pitches of 21.4 um
and one pair of 5.2 um, from 1 um inside the west edge. Nothing else changed, and the layout
below M9 came out the same: the same 3,472 hold buffers, 2.8% SLVT and 0 markers. The skew
check read 21.4 ps at the slow corner, against 21.2 ps on the first layout.

.. list-table::
   :header-rows: 1

   * - M9 grid
     - VDD pins
     - VSS pins
     - Drop on VDD
     - Drop on VSS
   * - 21.6 um pitch, commit 4bdf9a3
     - 7
     - 8
     - 3.09%
     - 2.21%
   * - 21.4 um pitch, commit 8e442ef
     - 8
     - 8
     - 2.44% (17.0 mV)
     - 2.04% (14.3 mV)

Both worst points are at ``g_rmw[0].u_rmw.u_high.u_macro``. The project's own checks passed on
the first layout: scan shift through 16 chains, the four-state reset run, an SLVT share of 2.8%
of 53,090 cells, core skew of 21.2, 15.7 and 14.0 ps at the slow, typical and fast corners, and
power ratios of 4.91% idle and 55.76% half load of 25.810 mW.

What would limit a denser outline
---------------------------------

The dense level closed with margin, so the next limit was worked out from these figures rather
than by trying denser outlines. Timing has about 140 ps of setup slack, and global routing uses
a fifth of its capacity, with 88% in its tightest cell. The drop would rise about as fast as
the power density. The outline meets a hard limit first. The west edge must hold the two
feeder banks of 42 um with their halos (88 um) and the 8.3 um that the 130 fill pins need, with
1 um of clearance at each halo, so the core cannot be shorter than about 98.3 um. At 1.5:1
that is a die of about 153.7 x 102.5 um and a core of about 14,690 um2, or 70% starting
utilization. A denser block needs another arrangement of the feeder banks, not only a smaller
outline.

Not checked in these runs: drc, lvs and the function checks, which the sign-off record run of
the dense level covers.
