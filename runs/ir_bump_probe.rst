IR drop fed from bumps
======================

Sign-off feeds each rail over its M9 pin shapes, which run the whole height of the core, while a
production die feeds the block from bumps above the M9 straps. This record measures the static
drop of both levels with a bump feed, through the ir check of the sign-off command, and states the
feed that the dense level needs to stay within the specification's 3% on each rail.

Feed points
-----------

``scripts/ir_probe.py`` reads a level's final DEF for the M9 straps of VDD and VSS and lays a
checkerboard of bump sites over the die, with the two rails alternating along rows and columns.
Each 16 um pad is moved onto the nearest M9 strap of its rail, and five feed points 3 um apart are
put on the strap under it (sign-off makes each point a square of the strap's 1.6 um width). A site
that has no strap of its rail within half a column pitch is left empty. The array is centred on
the die unless an origin is given. It writes a configuration under ``build/LEVEL/ir_probe/`` that
includes the level's own configuration and adds ``power.sources``, and each case was run as::

    python3 scripts/ir_probe.py comal_mxu_dense [--pitch X Y] [--origin X Y] [--spec-sram-power]
    signoff run build/comal_mxu_dense/ir_probe/NAME.toml --only ir --out /var/cache/comal_mxu/ir_probe/NAME -j 3

The base feed is the one of the grid record "Power grid: DRC and IR drop": sites 43.2 um apart
in x and 29.1 um in y, which gives eight bumps per rail and 52.1 um between bumps of one rail.
On release 1.0's layout the script places the record's 40 points per rail, 15 nm lower.

SRAM power
----------

Each case ran at two SRAM powers:

* (a) as sign-off counts it: the SRAM Liberty's own power (30.2 mW for the eight SRAMs) plus the
  specification's 2.0 mW per 256x64 and 2.5 mW per 128x64 from ``power.macro_mw`` (18.0 mW),
  48.2 mW in all. The block then draws 73.3 mW (release 1.0) and 73.5 mW (dense).
* (b) the specification's SRAM power alone, 18.0 mW. The block then draws 43.2 mW and 43.4 mW.

For (b) the script (``--spec-sram-power``) writes run-time copies of the kit's
``fakeram_256x64`` and ``fakeregfile_128x64`` Liberty with every ``internal_power`` group taken
out and ``cell_leakage_power`` set to 0. It then repeats the level's configuration, without its
planted faults and rebuilt views, and gives each ``[[macro]]`` its model and
``lib = { typical = COPY }``. ``power.macro_mw`` stays in the included limits. The configuration
cannot simply include the level's own and add a second ``[[macro]]`` of the same name, since that
entry adds to the first rather than replacing it. Without the model the RTL no longer elaborated
(``Pin not found: 'rclk'``, run ``comal_mxu_dense-bumps43_2x29_1-pad16-5pt-spec``), and with it
both views were read (``STA-1140 ... library fakeram_256x64 already exists``), so the SRAMs lost
their internal power but kept 128.9 uW of leakage each. That run
(``comal_mxu_dense-bumps43_2x29_1-pad16-5pt-spec-2``) was stopped. In the (b) runs below the
power step reads only the copies, and the SRAM rows of ``power/instances.tsv`` hold only the
switching power of their output nets (35 uW for the eight).

Results
-------

Each run folder is named below (under ``/var/cache/comal_mxu/ir_probe/`` unless stated). Dense
runs on the first routed layout read the DEF with 7 VDD and 8 VSS M9 straps at a 21.6 um pair
pitch. Runs on the second routed layout, with eight M9 pairs at 21.4 um, carry ``_l2`` in their name.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 8 8 34

   * - Layout
     - Feed
     - SRAM power
     - VDD
     - VSS
     - Worst place (VDD / VSS), run
   * - release 1.0's layout
     - every M9 pin shape (sign-off)
     - (a)
     - 2.10%
     - 1.98%
     - ``g_rmw[1].u_rmw.u_low`` / ``g_rmw[1].u_rmw.u_high``, release 1.0 sign-off
   * - release 1.0's layout
     - base bumps
     - (a)
     - 4.77%
     - 3.91%
     - ``g_rmw[1].u_rmw.u_high`` / ``g_rmw[0].u_rmw.u_high``,
       ``comal_mxu-bumps43_2x29_1-pad16-5pt-signoff``
   * - release 1.0's layout
     - base bumps
     - (b)
     - 1.82%
     - 1.73%
     - ``g_rmw[1].u_rmw.u_high`` / ``clock_macro_branch_7_buffer``,
       ``comal_mxu-bumps43_2x29_1-pad16-5pt-spec``
   * - the dense level's first routed layout
     - every M9 pin shape (sign-off)
     - (a)
     - 3.09%
     - 2.21%
     - ``g_rmw[0].u_rmw.u_high`` on both, ``/var/cache/comal_mxu/so_dense_partial1``
   * - the dense level's first routed layout
     - base bumps
     - (a)
     - 4.55%
     - 4.66%
     - ``g_rmw[1].u_rmw.u_high`` / ``g_rmw[0].u_rmw.u_high``,
       ``comal_mxu_dense-bumps43_2x29_1-pad16-5pt-signoff``
   * - the dense level's first routed layout
     - base bumps
     - (b)
     - 1.89%
     - 1.92%
     - ``clock_macro_branch_6_buffer`` / ``clock_macro_branch_7_buffer``,
       ``comal_mxu_dense-bumps43_2x29_1-pad16-5pt-spec-3``
   * - the dense level's first routed layout
     - a column on every M9 pair, 21.6 x 29.1 um
     - (a)
     - 4.12%
     - 2.79%
     - ``g_rmw[0].u_rmw.u_high`` on both,
       ``comal_mxu_dense-bumps21_6x29_1-pad16-5pt-at7_96x9_54-signoff``
   * - the dense level's second routed layout
     - every M9 pin shape (sign-off)
     - (a)
     - 2.44%
     - 2.04%
     - ``g_rmw[0].u_rmw.u_high`` on both, ``/var/cache/comal_mxu/so_b2_ir``
   * - the dense level's second routed layout
     - base bumps
     - (a)
     - 4.58%
     - 3.66%
     - ``g_rmw[1].u_rmw.u_high`` / ``g_rmw[0].u_rmw.u_high``,
       ``comal_mxu_dense_l2-bumps43_2x29_1-pad16-5pt-signoff``
   * - the dense level's second routed layout
     - base bumps
     - (b)
     - 1.86%
     - 1.59%
     - ``clkbuf_2_2__f__009359_`` / ``clock_macro_branch_7_buffer``,
       ``comal_mxu_dense_l2-bumps43_2x29_1-pad16-5pt-spec``
   * - the dense level's second routed layout
     - a column on every M9 pair, 21.4 x 29.1 um
     - (a)
     - 3.02%
     - 2.79%
     - ``g_rmw[0].u_rmw.u_high`` on both,
       ``comal_mxu_dense_l2-bumps21_4x29_1-pad16-5pt-at5_76x9_54-signoff``
   * - the dense level's second routed layout
     - as above, eight points 1.8 um apart under each pad
     - (a)
     - 2.99%
     - 2.76%
     - ``g_rmw[0].u_rmw.u_high`` on both,
       ``comal_mxu_dense_l2-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff``

From the reports::

    comal_mxu_dense-bumps43_2x29_1-pad16-5pt-signoff
    fail drop/VDD: 4.5481 % (at most 3), 31.8 mV at g_rmw[1].u_rmw.u_high.u_macro (152.896, 19.104)
    fail drop/VSS: 4.66 % (at most 3), 32.6 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)
    note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources

    comal_mxu_dense-bumps43_2x29_1-pad16-5pt-spec-3
    PASS  ir           2 of 2 items passed, 594 s

    comal_mxu_dense-bumps21_6x29_1-pad16-5pt-at7_96x9_54-signoff
    fail drop/VDD: 4.1244 % (at most 3), 28.9 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    note: static, with ideal supplies: VDD at the 70 points of power.sources; VSS at the 80 points of power.sources

    comal_mxu_dense_l2-bumps21_4x29_1-pad16-5pt-at5_76x9_54-signoff
    fail drop/VDD: 3.017 % (at most 3), 21.1 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)

    comal_mxu_dense_l2-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff
    PASS  ir           2 of 2 items passed, 896 s
    note: static, with ideal supplies: VDD at the 128 points of power.sources; VSS at the 128 points of power.sources

The rerun on release 1.0's layout agrees with the grid record (4.80% / 3.91% at (a), on the
layout of commit 2be52f3), and its (b) figure, now taken through the sign-off command, agrees
with the record's own solver run (1.85% / 1.73%). With the SRAM power as sign-off counts it, the
base feed is over 3% on both levels. With the specification's SRAM power alone, it is under 2%
on both.

The hot spots are the RMW SRAMs along the east edge, which draw 7.5 mW each at (a) against
4.6 mW for each feeder SRAM. On the dense level's first routed layout the last VDD strap stands at
x = 139.36 um, west of those SRAMs, so their VDD current crosses to it on M8. Every feed point of
a bump lies on an M9 pin shape, and a grid that is held at the supply over more of its nodes can
only drop less, so no feed from above M9 can bring that layout's VDD under its pin-fed 3.09% at
(a). The further feed tried on it, a bump column on every M9 pair (14 VDD and 16 VSS pads,
36.2 um between bumps of one rail), brought VSS within 3% (2.79%), but left VDD at 4.12%.

The second routed layout was built while these runs were under way. Its eight M9 pairs stand at a
21.4 um pitch, with a VDD strap at x = 157.36 um over the east SRAMs, which brings its pin-fed
VDD drop to 2.44%. The same column on every M9 pair (16 pads per rail, 36.1 um between bumps of
one rail) read 3.02% on VDD. With eight feed points 1.8 um apart under each pad, which join
14.2 um of the strap to the pad where five points 3 um apart join 8 um, it read 2.99% and 2.76%.
The base feed on this layout (4.58% / 3.66%) is centred on the die, so its pads land on
different straps than on the first layout.

Feed for the dense level
------------------------

At the specification's SRAM power alone, the base feed is enough on both dense layouts (1.89% /
1.92% on the first, 1.86% / 1.59% on the second): eight bumps per rail, with 16 um pads and
52 um between bumps of one rail.

At the SRAM power as sign-off counts it, no bump feed keeps the first routed layout's VDD within
3%. On the second routed layout the feed that was found is a bump on every M9 strap at least
every 58.2 um along it: a checkerboard of 16 um pads at 21.4 um across by 29.1 um, one column
on every M9 pair, 16 bumps per rail, with each pad joined to its strap over about 14 um. That
reads 2.99% on VDD, which leaves no margin, so a chip must feed at least that densely and
should feed more, for example with a redistribution strap along each M9 pin. Pads of that array
stand as little as 1.8 um apart along a row, which is finer than most bump processes.

Not checked
-----------

* The drop above the feed points: bump, pad via and package resistance, and the chip's own grid.
  Each point is an ideal supply at the top of M9.
* Pads that do not sit over a strap of their rail. Each pad was moved onto one, by up to 10.4 um
  from its site on the array, so the chip's bump map must be aligned to the block's straps, or
  its redistribution layer must reach them.
* Dynamic drop, current density and electromigration (``ir/NET.current.csv`` is left unread),
  and any corner other than typical.
* Real SRAM views. Both SRAM powers are estimates, and the figures move with them.
* The further feeds at the specification's SRAM power alone, and any bump feed other than the
  base one on release 1.0's layout, which were not run.
* The second routed layout's figures hold for its DEF as of this run (the runs' exported DEFs
  are equal). A later rebuild needs the probe again.

``scripts/ir_probe.py`` was seen to fail on bad inputs: on a DEF cut short inside its special
nets (``ir_probe: /tmp/irv/cut.def: no complete SPECIALNETS section``, exit 1) and on a level with
no configuration (``ir_probe: no configuration signoff/comal_mxu_sparse.toml``, exit 1). It also
refused nine points 1.8 um apart, whose end point fell off the strap below the bottom row
(``feed point (7.560, 2.340) lies off the strap, which runs 2.151 to 104.229``). The probe
configurations and SRAM view copies stay in the build folder and are not committed.

The low-power level
-------------------

The probe ran on the low-power level's layout of commit a3754e9, whose grid and pins are the
dense level's and whose block draws 59.8 mW at (a) as sign-off counts it, against 73.5 mW for the
dense level. Each run folder lies under ``/var/cache/comal_mxu/ir_probe/``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Feed
     - SRAM power
     - VDD
     - VSS
     - Run
   * - every M9 pin shape (sign-off)
     - (a)
     - 1.82%
     - 1.52%
     - the level's sign-off run with ``--record``
   * - base bumps
     - (a)
     - 3.45%
     - 2.76%
     - ``comal_mxu_lp-bumps43_2x29_1-pad16-5pt-signoff``
   * - base bumps
     - (b)
     - 1.73%
     - 1.46%
     - ``comal_mxu_lp-bumps43_2x29_1-pad16-5pt-spec``
   * - a column on every M9 pair, 21.4 x 29.1 um, eight points 1.8 um apart under each pad
     - (a)
     - 2.24%
     - 2.07%
     - ``comal_mxu_lp-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff``

From the reports::

    comal_mxu_lp-bumps43_2x29_1-pad16-5pt-signoff
    fail drop/VDD: 3.4504 % (at most 3), 24.2 mV at g_rmw[1].u_rmw.u_high.u_macro (152.896, 19.104)

The hot spot is again the south-east RMW SRAM. The base feed stays over 3% at (a), though 1.1
points below the dense level, and the column on every M9 pair, which the dense level needs, keeps
the low-power level at 2.24%.


The speed grade
---------------

The probe ran again on the speed grade's layout (DEF 304e124a, commit 77aec55), whose grid and
pins are the low-power level's and whose block draws 72.6 mW at (a) as sign-off counts it, with
the SRAM power at 1.1 GHz from the level's limits (2.45 mW per 256x64 and 3.06 mW per 128x64 at
(b)). The runs were made with the commit that records them, and each run folder lies under
``/var/cache/comal_mxu/ir_probe/``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Feed
     - SRAM power
     - VDD
     - VSS
     - Run
   * - every M9 pin shape (sign-off)
     - (a)
     - 2.22%
     - 1.85%
     - the level's release sign-off run
   * - base bumps
     - (a)
     - 4.20%
     - 3.35%
     - ``comal_mxu_1100-bumps43_2x29_1-pad16-5pt-signoff``
   * - base bumps
     - (b)
     - 2.30%
     - 1.72%
     - ``comal_mxu_1100-bumps43_2x29_1-pad16-5pt-spec``
   * - a column on every M9 pair, 21.4 x 29.1 um, eight points 1.8 um apart under each pad
     - (a)
     - 2.73%
     - 2.51%
     - ``comal_mxu_1100-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff``

From the reports::

    comal_mxu_1100-bumps43_2x29_1-pad16-5pt-signoff
    fail drop/VDD: 4.2043 % (at most 3), 29.4 mV at g_rmw[1].u_rmw.u_high.u_macro (152.896, 19.104)
    fail drop/VSS: 3.3501 % (at most 3), 23.5 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)
    comal_mxu_1100-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff
    drop/VDD 2.7273 % (at most 3), 19.1 mV at g_rmw[1].u_rmw.u_high.u_macro (152.896, 19.104)
    drop/VSS 2.5133 % (at most 3), 17.6 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)

The base feed fails on both rails at (a), and the hot spots are the RMW units' upper SRAMs at
the east edge, as on the other levels. The column on every M9 pair, which the dense and
low-power levels need too, keeps the speed grade within 3% on both rails, with 0.27 points of
margin on VDD. That is the feed the speed grade needs, and a denser feed or a redistribution
strap along each M9 pin is safer. At the specification's SRAM power alone the base feed passes.

The base revision
-----------------

The probe ran once on the base revision's final layout (DEF 53e1ff96, commit 6f25485), with the
feed that the speed grade needs, at (a). Its grid and pins are the speed grade's and its block
draws 73.30 mW as sign-off counts it, 1.0% above the speed grade. The metal-only revision keeps
A0's grid, M8, M9 and block power (73.30 mW), so it was not probed apart.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Feed
     - SRAM power
     - VDD
     - VSS
     - Run
   * - a column on every M9 pair, 21.4 x 29.1 um, eight points 1.8 um apart under each pad
     - (a)
     - 2.73%
     - 2.52%
     - ``comal_mxu_a0-bumps21_4x29_1-pad16-8pt-at5_76x9_54-signoff``

From the report::

    drop/VDD 2.7329 % (at most 3), 19.1 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    drop/VSS 2.5204 % (at most 3), 17.6 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)

The spares and the hold buffers of the 6 ps goal move the drop by less than 0.01 point against the
speed grade, so the revisions need the speed grade's feed.

The base revision B0
--------------------

B0 has its own die (153.846 x 102.600 um) and M9 pitch (20.5 um), so the feed was derived again
from its final layout (DEF c0524052, commit f7e8ee5) by the speed grade's rules: the x pitch is
the pair pitch, the x origin the first pair's midpoint (5.76 um), and the outer rows stand 7.389 um
from the straps' ends as on the speed grade. Four rows at 29.1 um no longer fit the 98.3 um
straps, so the rows are 27.84 um apart. Each run is a sign-off run of the ir check alone at (a),
with the block at 73.9 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Feed
     - SRAM power
     - VDD
     - VSS
     - Run
   * - the base feed, 43.2 x 29.1 um, centred, five points 3 um apart
     - (a)
     - 6.57%
     - 3.62%
     - ``comal_mxu_b0-bumps43_2x29_1-pad16-5pt-signoff``
   * - a column on every M9 pair, 20.5 x 27.84 um from (5.76, 9.54), eight points 1.8 um apart
     - (a)
     - 2.74%
     - 2.58%
     - ``comal_mxu_b0-bumps20_5x27_84-pad16-8pt-at5_76x9_54-signoff``
   * - the same with a fifth row, 20.5 x 20.88 um
     - (a)
     - 2.74%
     - 2.45%
     - ``comal_mxu_b0-bumps20_5x20_88-pad16-8pt-at5_76x9_54-signoff``

From the reports::

    fail drop/VDD: 6.5689 % (at most 3), 46 mV at g_rmw[1].u_rmw.u_high.u_macro (147.28, 19.104)
    fail drop/VSS: 3.6216 % (at most 3), 25.4 mV at u_feed.g_pair[0].u_a_bank.u_macro (10.52, 12.576)
    drop/VDD 2.7389 % (at most 3), 19.2 mV at g_rmw[1].u_rmw.u_high.u_macro (147.28, 19.104)
    drop/VSS 2.5837 % (at most 3), 18.1 mV at clkbuf_leaf_17__009370_ (133.326, 99.9)

B0 needs the column on every M9 pair, with 0.26 points of margin on VDD. The fifth row added pads
at the ends of the east straps, which lowered VSS, but the lowest VDD feed of the east strap joins
the grid at the same M8 crossing in both runs, so VDD did not move. Each run folder lies under
``/var/cache/comal_build/ir_probe_b0/``.

Metal-only revision B1
----------------------

B1 keeps B0's grid and draws B0's power within 0.01 mW, so the probe was run once, with B0's feed
(a column on every M9 pair, 20.5 x 27.84 um from (5.76, 9.54), eight points 1.8 um apart, 16 pads
a rail) on B1's final DEF (8a733fa6): 2.7384% on VDD at the south-east register file and 2.5829%
on VSS at the same clock buffer as B0's, against B0's 2.7389% and 2.5837%. The run was
``comal_mxu_b1-bumps20_5x27_84-pad16-8pt-at5_76x9_54-signoff``, in a scratch folder outside the
build.
