Base revision B0: layout of comal_mxu_b0
========================================

``comal_mxu_b0`` is the next full-mask revision of the production block: A1's function with the A
banks in single-port 128x64 SRAMs, in a die derived again at 65% starting utilization, with A0's
spare plan and at least 6 ps of hold (section "Base revision B0" of the specification). These runs
took it from its own synthesis at 909 ps to a signed-off layout. Every layout stage ran with 8
threads, and a whole layout from the floorplan to the ECO stage takes about 6 minutes.

Synthesis and outline
---------------------

B0's design file synthesizes A1's patched sources with ``COMAL_LOW_POWER`` and
``COMAL_A_BANK_128`` at 909 ps into 46,681 cells with 8,855 registers. The feeder's address bit 7
of both A banks is constant, so synthesis removes its register. The outline follows the dense
level's derivation:

.. list-table:: Outline of B0 against the dense level
   :header-rows: 1

   * - Figure
     - Dense level (and A0, A1)
     - B0
   * - Standard cells, without spares (um2)
     - 6,366.5 at RTL freeze, 1.111 ns
     - 6,295.6 at 909 ps
   * - Macro footprints (um2)
     - 3,932.5 (two 256x64 A banks, 1,404.5)
     - 3,250.4 (two 128x64 A banks, 722.3)
   * - Core area at 65% (um2)
     - 15,845
     - 14,686
   * - Core at 1.5:1 (um)
     - 155.250 x 102.060 (2,875 sites, 378 rows)
     - 149.526 x 98.280 (2,769 sites, 364 rows)
   * - Die with the 2.16 um margin (um)
     - 159.570 x 106.380
     - 153.846 x 102.600
   * - Die area (um2)
     - 16,975.1
     - 15,784.6

B0 saves 1,190.5 um2 (7.0%) of die area against A0 and A1 per instance, which over the production
die's 4,096 instances is 4.88 mm2. The locked limit of at most 16,000 um2 holds with 215 um2 to
spare.

Floorplan
---------

The 128x64 puts its 138 signal pins 0.144 um apart over 19.9 um. Two of them facing each other
across the 12 um feeder channel would have stood about 12.8 pins per um of channel, so the A banks
share no height. The outer A bank stands at the south end of the outer column with its pins east,
and the inner A bank stands right below the inner B bank, two halos away, with its pins west, 9.0
um of height between them. The freed height of the inner column (20.4 um) is at its south end,
where the sequencer and the AHB slave are, and the freed height of the outer column lies between
its B and A banks, in front of the fill port and the inner A bank's pins, where the fill registers
and the A banks' hold buffers stand. The B banks keep their places at the north ends of the columns, and the east pairs keep their
corners and orientations.

Every pin keeps its edge and its order along the edge from the dense level's LEF. The floorplan
log gives the spans:

::

    floorplan: die 153.846 x 102.600 um, core 149.526 x 98.280 um, 65.0% of the core
    floorplan: 130 left pins in order from 35.148 to 47.056 um, spacing scaled by 1.000
    floorplan: 130 right pins in order from 38.988 to 63.568 um, spacing scaled by 0.856
    floorplan: 34 top pins in order from 51.276 to 118.668 um, spacing scaled by 0.940
    floorplan: 90 bottom pins in order from 51.276 to 118.668 um, spacing scaled by 0.908
    floorplan: 384 pins placed in the order of /work/main/views/comal_mxu_dense.lef

``scripts/check_floorplan.py`` holds B0's A banks apart in height and each edge's pin order
against the dense level's LEF. It failed, as it should, on a copy of the DEF with two fill pins
swapped.

First placement and global route
--------------------------------

The array has 69.8 um of width between the west band's halo and the east pairs' halos, against
about 75 um on the dense level. The dense level's rule, fences as the PE cells' share of the free
area, gives 71.6 um, which does not fit. Five placements decided the fences before the macro places
were fixed. Each was judged at global placement and global routing:

.. list-table:: Placement trials (slack at the slow corner on placement's estimates)
   :header-rows: 1
   :widths: 28 18 14 12 28

   * - Fences
     - PE fence width, PE density
     - East units
     - Placed WNS
     - Global routing
   * - PE fences to 1 um from the east halos
     - 68.8 um, 73.5%
     - no fence
     - +7.9 ps
     - 3 gcells over, above the south-west sum bank
   * - PE fences 4 um from the east halos
     - 65.8 um, 76.8%
     - no fence
     - +48.8 ps
     - 4 gcells over, in rows 4 and 6
   * - East fence at a 1 um gap
     - as above
     - 1,298 um2 in 1,219 um2 (106%)
     - stopped
     - not run
   * - PE and east fences at one density
     - 64.3 um, 78.5%
     - 1,298 of 1,653 um2, 78.5%
     - +58.8 ps
     - 2 gcells over, on the core clock's trunk in row 4
   * - The same, routability-driven (final)
     - 64.3 um, 78.5%
     - 1,298 of 1,653 um2, 78.5%
     - -77.2 ps
     - 0 overflow

In the first placement, global placement met its density in the smaller east band by moving the
sum units' row buffers and pointers into the free rows of the west band, 90 um from their SRAMs,
and their wires crossed the array and overflowed above the south-west sum bank. A fence for the east
units (both sum units and the drain) keeps them in the east band, and sharing the width between the
west band and the east core edge at one density gives the PE cells 78.5%, against 74% on the
dense level. The last two gcells over capacity stood on the core clock's trunk, which
routability-driven placement cleared. Its placed slack is worse, -77.2 ps from ``serve_slot`` to
``gate_enable[8]`` at ideal clocks, and the tree and repair took it to +16.2 ps, and global
routing to +20.0 ps.

The east pairs stay in their corners and orientations: the congestion map of the final placement's
global route has no overflow and no gcell at 90% or more over its layers. The tightest ones, from
OpenROAD's global route of the tree stage's DEF:

.. list-table:: Tightest gcells at the first global route of the final floorplan
   :header-rows: 1

   * - Place
     - Direction
     - Used of capacity
   * - Outer A bank's pin edge, (18.81, 22.80) um
     - vertical
     - 16 of 21 (76%)
   * - Inner A bank's pin edge
     - vertical
     - 16 of 26 (62%)
   * - Between the east pairs, (136.80, 49.02) um
     - vertical
     - 22 of 27 (81%)
   * - Between the east pairs
     - horizontal
     - 10 of 12 (83%)
   * - Above the south-west register file
     - M6
     - 1 of 1

Over the whole die 16 gcells were at 80% or more. Above the south-west register file the
macro leaves one M6 track in a gcell, and one net used it. The final layout holds 273 hold buffers
on SRAM inputs, and the router's check of it found no violation.

Worst setup slack by path class
-------------------------------

``scripts/path_classes.tcl`` at the slow corner in ``func``, run with OpenROAD on each stage's DEF,
since OpenROAD does not read the router's newer database schema. The placed column is at ideal
clocks, the tree column on placement's estimates, the routed column on OpenROAD's extraction of
the routed DEF, and the final column on the hand-off SPEF, which is sign-off's extraction. They
ran on the layout of f7e8ee5 (DEF c0524052), whose stages up to global routing are the final
layout's, which differs only in the ECO stage's hold buffers and keeps the same worst setup path
(+38.8 ps) in sign-off. A0's final column is from its run record, which lists 15 of the 22 classes (a dash marks the others).

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - Class
     - B0 placed
     - B0 tree
     - B0 routed
     - B0 final
     - A0 final
   * - PE multiplier
     - 53.9
     - 25.8
     - 41.4
     - 41.4
     - 70.9
   * - PE align and add
     - 45.3
     - 28.7
     - 38.8
     - 38.8
     - 45.3
   * - PE normalize
     - 73.0
     - 44.2
     - 60.2
     - 60.5
     - 63.0
   * - RMW add
     - 74.3
     - 88.5
     - 113.0
     - 113.0
     - 116.8
   * - RMW arbiter
     - 131.9
     - 96.5
     - 138.4
     - 135.8
     - 118.6
   * - drain read issue
     - 91.3
     - 44.9
     - 98.2
     - 95.6
     - 84.5
   * - drain rounding (to the ``normal_*`` registers)
     - 60.0
     - 48.2
     - 53.3
     - 50.9
     - 68.1
   * - drain increment (``normal_*`` to ``out_value``)
     - 220.2
     - 165.6
     - 170.3
     - 170.2
     - 202.7
   * - gate enables
     - -77.0
     - 94.6
     - 151.4
     - 151.5
     - 140.1
   * - SRAM inputs
     - 588.9
     - 475.6
     - 512.3
     - 512.9
     - 534.8
   * - from the fill port
     - 186.1
     - 151.8
     - 151.0
     - 120.2
     - 148.3
   * - to ``fill_ready``
     - 226.9
     - 162.7
     - 151.8
     - 151.8
     - –
   * - from ``res_ready``
     - 189.1
     - 164.7
     - 156.1
     - 155.7
     - –
   * - to the result port
     - 317.4
     - 250.4
     - 251.5
     - 251.7
     - –
   * - from ``rst_n``
     - -54.0
     - 65.8
     - 102.2
     - 122.7
     - 116.7
   * - from the AHB inputs
     - 577.0
     - 605.7
     - 605.9
     - 625.3
     - 496.0
   * - to the AHB outputs
     - 852.4
     - 805.2
     - 811.7
     - 811.3
     - –
   * - scan ports
     - 278.3
     - 216.9
     - 214.2
     - 228.6
     - –
   * - clk to hclk
     - 745.1
     - 744.2
     - 748.1
     - 748.2
     - –
   * - hclk to clk, bound 909 ps
     - 509.0
     - 507.2
     - 510.8
     - 510.8
     - 452.7
   * - rest of clk
     - 102.4
     - 171.0
     - 153.8
     - 153.9
     - –
   * - rest of hclk
     - 1,223.3
     - 1,179.6
     - 1,182.3
     - 1,182.3
     - 1,228.2

The worst path at the end is the PE align-and-add stage of row 7, column 3
(``product_exponent[4]`` to ``stage1_magnitude[13]``), +38.8 ps against A0's +45.3 ps, where the
PE cells stand at 78.5% against 74%. The multiplier keeps +41.4 ps against +70.9 ps for the same
reason. At ideal clocks two classes failed at one endpoint, ``u_seq.gate_enable[8]``: from
``serve_slot`` (-77.0 ps) and from ``rst_n`` (-54.0 ps). Both met from the clock tree on (+94.6 and
+65.8 ps). The drain's increment stage keeps +170.2 ps, near A1's +168.3 ps, since it holds A1's rounding gate, and the
rounding stage keeps +50.9 ps against A0's +68.1 ps.

In shift mode every class meets by at least 5,597.3 ps (the scan enable to a clock gate), and the
SRAM input class is held off, with ``ce_in`` of the 128x64 A banks among the enables that
``scan_mode`` holds low. Run in the router's own timer, the script first stopped with exit 1 on
that class in shift mode, as it did on A0's layout, because the timer reported a path to
``g_rmw[0].u_rmw.u_low.u_macro/waddr_in[6]``.

The cause is the clock gates' timing model, not the register file's write enable. Each SRAM's clock
comes through an integrated clock gate whose enable ``scan_mode`` holds low, while ``scan_en`` may
be high. The router's timer passes the clock through the gate, as the gate itself does with
``scan_en`` at 1, and so times the address and data inputs of macros whose enables are held low.
OpenSTA, which sign-off's timing runs, takes the gate's output low from its enable alone and times
none of them. The SRAM Liberty puts no ``when`` condition on its setup and hold checks, so neither
timer knows that a macro with its enable low ignores those inputs.

``scripts/path_classes.tcl`` now reports the class as held off with the worst slack that it saw,
once it has found every enable of the class held low. Where an enable is not held low it still
fails, as it did when run for shift mode with the functional constraints.

.. list-table:: SRAM input class in shift mode, router's timer
   :header-rows: 1

   * - Layout
     - Before
     - After
   * - B0
     - exit 1, path timed to ``waddr_in[6]`` of ``g_rmw[0].u_rmw.u_low.u_macro``
     - held off, worst slack 9,654.3 ps at the same pin
   * - A0
     - exit 1
     - held off, worst slack 9,625.8 ps

Hold at 6 ps
------------

B0's layout stages extract as sign-off does (A0's ``timing_as_signoff``). On the first routed
layout, whose global routing repaired hold to 10 ps, ``scripts/hold_gap.py`` compared each
endpoint's hold slack at global routing with the extraction's. Of the 6,421 register endpoints
within 20 ps of hold at global routing, 95% lost at most 1.56 ps and 99% at most 2.72 ps once
extracted, against A0's 3.6 ps. The 192 fill-word registers behind the fill port are apart: their
median lost 8.1 ps and their 99th percentile 8.56 ps, since the fill port's budgets are read again
against the extracted tree. A margin past the goal at global routing would cover the first group
and not the second, which the ECO stage must repair on the extracted wires in any case.

That first layout (commit b9f87aa) was signed off with ``--record`` at +36.3 ps of setup and
+7.4 ps of hold. Global routing now repairs hold to the 6 ps goal, and the ECO stage repairs what
extraction takes below it, with A0's floor of 6.5 ps and aim of 7 ps.

The target is at most 10% of hold buffers on paths that keep 6 ps without any hold buffer at the
final extraction, by ``HOLD_MARGIN=6 scripts/hold_buffers.tcl``, which times the worst hold path
through each buffer in both modes at both corners and takes off the delay of every run of hold
buffers on it. Four layouts, each from global routing on, gave:

.. list-table:: Hold buffers not needed for 6 ps at the final extraction
   :header-rows: 1

   * - Global routing's margin, ECO stage's removal
     - Reason
     - Hold buffers
     - Not needed
   * - 9 ps, A0's removal at 8 ps
     - global routing's margin from the measured gap (99% of endpoints within 2.7 ps)
     - 1,741
     - 359 (20.6%)
   * - 6 ps, A0's removal at 8 ps (commit f7e8ee5, DEF c0524052)
     - no margin at global routing, the ECO stage repairs on sign-off's extraction
     - 1,729
     - 350 (20.2%)
   * - 9 ps, removal at 6 ps, then repair
     - removal judged at the goal
     - 2,247
     - 639 (28.4%)
   * - 6 ps, removal at 6.5 ps, then repair
     - removal judged at the ECO stage's floor
     - 2,269
     - 681 (30.0%)
   * - 6 ps, removal at 6.5 ps, then the removed buffers put back where needed (final)
     - neither repair's excess survives
     - 1,426
     - 91 (6.4%)

The first four left the target unmet, and the breakdown of the layout of f7e8ee5 showed why. 339 of
its 350 unneeded buffers kept between 6 and 8 ps of hold without their buffer, so A0's removal
margin of 8 ps kept them. They were there because both repairs place more buffers than the paths
need. Global routing's repair at a 6 ps margin left no end under 7.6 ps, and 169 of its 255
unneeded buffers stood on paths that kept 6 ps without them on the router's own estimate. The ECO
stage's repair added 936 buffers for 96 ends under its aim, and 81 of its 95 unneeded buffers served
ends that already kept 7 ps. None of the 350 stood in a chain or beside another hold buffer on one
net, and scan paths kept the same slack in both modes. With a lower removal margin the repair after
the removal placed its own excess again.

The ECO stage now takes out each hold buffer whose worst path keeps the floor of 6.5 ps without
it, and then puts back only the removed buffers whose loads lie on a path under the floor, each
with its master, place, name and loads, before any new repair (``eco_hold_restore``, set by B0
alone). In the final layout's ECO stage:

::

    eco: before, extracted
      func_fast   setup    249.3 ps, hold    2.9 ps
      shift_fast  setup   5751.6 ps, hold    2.9 ps
    eco: repair added 936 cells and resized 73
    eco: after, extracted
      func_fast   setup    248.9 ps, hold    8.4 ps
    eco: took out 1688 of 3099 hold buffers that keep 6.5 ps of hold without them in every scene, 1 on no hold path, in 4 s
    eco: after removal, extracted
      func_fast   setup    262.3 ps, hold    5.6 ps
      shift_fast  setup   5751.6 ps, hold    5.6 ps
    eco: round 1 put back 15 hold buffers on paths under 6.5 ps
    eco: after putting back, extracted
      func_slow   setup     38.2 ps, hold   11.3 ps
      func_fast   setup    262.3 ps, hold    6.5 ps
      shift_fast  setup   5751.6 ps, hold    6.5 ps

No repair was needed after the buffers were put back. The breakdown of the final layout:

.. list-table:: Hold buffers of the final layout by need (margin 6 ps)
   :header-rows: 1

   * - Needed by
     - Buffers
   * - A scene in both modes, or in one
     - 697
   * - Only for the 6 ps goal: without them a path keeps between 0 and 6 ps
     - 637
   * - Not needed, meeting 6 ps without any hold buffer
     - 91
   * - On no timed hold path
     - 1

So 91 of 1,426 hold buffers (6.4%) are not needed for 6 ps, within the target of 10%, against 350
of 1,729 before. A0's final layout (DEF 53e1ff96, rebuilt in the release 1.5 run) gives 727 of
3,398 (21.4%) by the same count, with its 10 ps margin at global routing and 8 ps removal. Of the 1,426, 911 stand on scan inputs, 290 on register data and 225 on SRAM
inputs. The worst setup path through any hold buffer keeps +120.3 ps at the slow corner in
``func`` (``hold4969``), and none lies on a path with less than 100 ps of setup slack. Sign-off
reads the fast corner's hold at +6.1 ps in ``func`` and +6.3 ps in ``shift``, 0.4 ps under the ECO
stage's own reading, on a path into a register file's write data through ``hold3505``. The error
that the stage raises where a buffer put back drives none of its loads was not seen to fail.

The A banks' derate
-------------------

B0's constraints give ``fakeram7_128x64`` the typical-only SRAM views' derate of 0.90 and 1.10
(review row DR-27). On an A bank's read path at the slow corner in ``func``:

::

    3.13  221.97 ^ u_feed.g_pair[0].u_a_bank.u_macro/clk (fakeram7_128x64)
  239.80  461.77 v u_feed.g_pair[0].u_a_bank.u_macro/rd_out[6] (fakeram7_128x64)
   52.38  514.15 v _062063_/Y (AO32x1_ASAP7_75t_L)
   41.55  555.70 v _062064_/Y (AO32x1_ASAP7_75t_L)
    0.04  555.73 v u_feed.g_a_stage[0].data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          549.91   slack (MET)

The view's clock-to-output of 218.00 ps is taken at 239.80 ps (1.10) for setup, and at 196.20 ps
(0.90) on the shortest path for hold (``rd_out[56]`` to ``g_a_stage[0].data[56]``, +136.90 ps). The
speed grade's constraints would have taken it at 1.05 and 0.95, 10.9 ps shorter for setup and
10.9 ps longer for hold. The A banks' read paths keep about 550 ps of setup, so the derate
decides nothing there. The closest hold into the outer A bank is ``we_in`` at +59.8 ps at the slow
corner. These lines come from OpenROAD on the final DEF (b4b917be) with the hand-off slow SPEF and
``sdc/comal_mxu_b0_func.sdc`` (``report_checks -from`` the outer A bank's clock pin), since
sign-off's setup report lists the worst paths only. The released levels' constraint files are
unchanged, and sign-off's ``rebuilt`` check found their committed views equal in the release run.

Power
-----

.. list-table:: Power at full load, typical corner (mW), sign-off's groups and the project's power check
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Sequential (sign-off)
     - 11.70
     - 11.74
   * - Combinational (sign-off)
     - 9.81
     - 9.52
   * - Clock (sign-off)
     - 5.72
     - 5.34
   * - Standard cells, goal at most 29.6 (sign-off)
     - 27.23
     - 26.60
   * - SRAMs by the limits' estimates (sign-off)
     - 46.07
     - 47.30
   * - Block with the SRAM estimates, goal at most 76.0 (sign-off)
     - 73.30
     - 73.90
   * - Standard cells at full load (power check)
     - 27.398
     - 26.763
   * - Standard cells idle (power check)
     - 1.593, 5.81%
     - 1.503, 5.62%
   * - Half load (power check)
     - 56.98%
     - 56.06%
   * - Idle block power with the SRAM views, limit 4.0
     - 2.624
     - 2.534
   * - Energy per MAC, with the SRAM views and in standard cells
     - 1.207 pJ, 0.643 pJ
     - 1.192 pJ, 0.629 pJ

The SRAM estimate changes apart: the limits charge each A bank at the specification's 128x64
figure of 3.06 mW at 1.1 GHz, where A0's charged a 256x64 at 2.45 mW, which adds 1.22 mW to the
block's figure. Without it B0 draws 0.63 mW less than A0 in standard cells: 0.29 mW less
combinational and 0.38 mW less clock power, with 1,426 hold buffers against 3,398 and 211,839 um of
wire against 226,131 um. Sequential power is 0.04 mW higher. In the kit's SRAM views the
128x64 has the 256x64's energy per edge, so the power check's SRAM share stays at 24.0 mW. The power
split was not broken down further.

IR drop and the bump feed
-------------------------

Sign-off's ir check feeds each rail over its eight M9 pin shapes and reads 2.21% on VDD (at
``g_rmw[1].u_rmw.u_high.u_macro``, the south-east register file) and 2.13% on VSS, against A0's
2.22% and 1.86%. The eight M9 pairs stand at a pitch of 20.5 um from 1.8 um inside the west core
edge, derived again for B0's 149.53 um core.

``scripts/ir_probe.py`` fed the layout of f7e8ee5 (DEF c0524052) from bumps instead, at the SRAM
power that sign-off counts (run record "IR drop fed from bumps"), each probe a sign-off run of the
ir check alone. That layout differs from the final one in the ECO stage's hold buffers alone, and
sign-off's pin-fed drop is 2.21% and 2.13% on both.

.. list-table:: Bump feeds of B0 (typical corner, 73.9 mW)
   :header-rows: 1

   * - Feed
     - Pads per rail
     - VDD
     - VSS
   * - The base feed, 43.2 x 29.1 um, centred, 5 points 3 um apart
     - 6
     - 6.57% (south-east register file)
     - 3.62% (outer A bank)
   * - A column on every M9 pair, 20.5 x 27.84 um from (5.76, 9.54), 8 points 1.8 um apart
     - 16
     - 2.74% (south-east register file)
     - 2.58% (a clock buffer at the north edge, x 133)
   * - The same with a fifth row, 20.5 x 20.88 um
     - 20
     - 2.74%
     - 2.45%

B0 needs the speed grade's feed as A0 does, a column on every M9 pair, now at B0's pair pitch of
20.5 um, with four rows whose outer ones stand 7.39 um from the straps' ends as on the speed grade.
It leaves 0.26 points on VDD, against A0's 0.27 points, where review row DR-29 expected about 2.95%
from the higher power density. The drop above 1.6% lies east of x = 120 um only. A fifth row
lowered VSS but not VDD, since the solver joins each M9 strap to the grid at its M8 crossings, and
the lowest VDD feed of the east strap reached the same crossing in both runs. A feed with VDD
points on the east strap over its two southern crossings was not run. The probes leave out the
package, the chip's grid above the pads, dynamic drop and the other corners.

Spare cells
-----------

A0's spare plan on B0's floorplan gives a grid of 6 by 4 clusters at 24.9 by 24.6 um and the same
ten control clusters at the centroids of their registers, 34 clusters of 442 gates, 64 flops and
75 tie cells (581 cells, 1.1% of the placed cells). The placement log:

::

    spares: grid of 6 by 4 clusters at 24.9 by 24.6 um
    spares: cluster seq_slots at (108.6, 37.6) um, centroid of 13 registers
    spares: cluster drain_slot at (121.5, 52.4) um, centroid of 3 registers
    spares: cluster drain_round at (139.6, 41.9) um, centroid of 1 registers
    spares: 64 flops and 442 gates in 34 clusters

With the east units fenced, the drain's slot registers stand in the east, so ``drain_slot`` stands
about 21 um from ``drain_round``, against 111 um on A0. The spare flops are on their clocks' scan
chains, and the scan shift check passes all 16 chains of the final netlist.

Checks seen to fail
-------------------

The wrapper's checks were each seen to fail once on a bad input. Elaborating the B0 sources with
``COLS`` set to 4 stops synthesis with the wrapper's elaboration error (exit 1). The simulator run
of the wrapper with address 128 on an enabled cycle fires the assertion ``upper_half_unused``.
The floorplan check failed on the DEF with two fill pins swapped, as above.

Sign-off
--------

``signoff run signoff/comal_mxu_b0.toml --record -j 6`` on the layout of commit acc7dc3 (DEF
b4b917be…) ended SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and record
not applicable) in about 13 minutes, and its figures are B0's rows in ``runs/signoff.csv``
(commit 79b76e0). The same run on the layout of f7e8ee5 (DEF c0524052…), with A0's removal margin,
had passed with hold at +6.9 ps. Short excerpts of the reports:

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    slack | setup/func/SS | 0.038823 ns, u_array.g_row[7].g_column[3].u_pe.product_exponent[4]$_DFF_P_/QN
                                        to u_array.g_row[7].g_column[3].u_pe.stage1_magnitude[13]$_DFF_P_/D
    slack | hold/func/FF | 0.006054 ns, g_rmw[1].u_rmw.write_sum[83]$_DFFE_PP_/QN to g_rmw[1].u_rmw.u_high.u_macro/wdata_in[19]
    slack | hold/shift/FF | 0.006262 ns, scan_in[3] to u_array.g_row[0].g_column[1].u_pe.south_phase$_DFFE_PP_/SI
    slack | setup/shift/SS | 5.5974 ns, scan_en to g_gate[6].u_gate.u_cell/SE
    clocks | port_skew/func/SS/clk | 0.016179 ns (at most 0.04545), 0 of 477 port registers over
    clocks | slew/func/TT | 28.483 ps (at most 60), 0 of 8919 pins over
    ir | drop/VDD | 2.2121 % (at most 3), 15.5 mV at g_rmw[1].u_rmw.u_high.u_macro (147.28, 19.104)
    ir | drop/VSS | 2.1269 % (at most 3), 14.9 mV at clkbuf_leaf_17__009370_ (133.326, 99.9)
    routing | opens | 0 of 52068 signal nets open; rules 0 violations; top_layer 0 nets above M7
    drc | note | the deck ran on 36 of the die's 176 windows; 15916 markers lie in 13 rules that stock blocks break too
    lvs | opens | 0 of 52070 nets open; shorts 0; ports 0 of 386 ports lack their label on their pin
    mutants | all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants | control | 90 % (at least 70), 18 of 20 caught
    coverage | lines 100 % (772 of 772), branches 100 % (350 of 350); by the own bench alone 100.0% and 99.7%
    goals | die_area_um2 15785 (at most 16000); std_cell_power_mw 26.605 (at most 29.6);
            power_mw 73.9 (at most 76); hold_slack_ns 0.006054 (at least 0.006); bench_mac_efficiency_pct 96.76

The timing reports give ``hclk`` +625.3 ps of setup in ``func``, the crossings (the path-delay
group) +510.8 ps against their 909 ps bound, and ``hclk`` hold +9.5 ps at the fast corner. The
clock figures give 32.5 ps of skew over the registers at the slow corner, and the project's skew
check, with the SRAM pins, 60.7, 49.3 and 44.1 ps at the slow, typical and fast corners. Sign-off
places 50,602 cells, 7,259.9 um2, at 72.0% of the core after the ECO stage, from 65.0% at the
floorplan. The two surviving control mutants are A1's: 92 (RMW unit 1's arbiter candidate stuck at
0, which only reorders the picks) and 109 (``quiet_done`` stuck at 1, which lets ``BUSY`` fall one
cycle after ``DONE`` moves instead of five). One mutant of the draw lies in the A banks' wrapper
(the clock gate's enable stuck at 1), and the registers run caught it. The project's checks on the
same layout passed: scan shift through all 16 chains, the four-state reset run, an SLVT share of
11.6% of 50,602 cells, and the power check.

Not checked
-----------

- The ECO stage's error for a put-back buffer that drives none of its loads was not seen to fail.
- The sign-off command analyzes no coupling onto the clock. B0 is routed whole under the clock
  tree's non-default rule, and its route and ECO logs hold no warning of metal inside the rule's
  spacing (``DRT-9801``), which A1's splice gave at 20 places.
- The path classes in shift mode ran with OpenROAD, since the router's own timer failed on the
  register file's write address in that mode on A0 and B0 alike.
