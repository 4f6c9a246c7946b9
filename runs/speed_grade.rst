Speed grade: layouts of comal_mxu_1100
======================================

The speed grade builds the low-power level's RTL and outline at a 909 ps core clock (section
"Speed grade" of the specification). These runs took it from its first synthesis at 909 ps to a
routed block that meets every target of the low-power level at the new period. Every layout
stage ran with 8 threads. The final layout is that of commit 77aec55 (DEF sha256
304e124ad4f2…), and every later commit builds it again unchanged: the views of commit 40baadb
were written from a rebuild that gave the same DEF.

Synthesis at 909 ps
-------------------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Low-power level, 1,111 ps
     - Speed grade, 909 ps
   * - Cells
     - 45,450
     - 46,875
   * - Area with the SRAMs
     - 9,996.2 um2
     - 10,143.6 um2

Synthesis's own estimate of the layout missed 909 ps by 7 ps, so the stage budget of the
specification was close enough to go on without RTL changes and to judge the need for them at
placement.

First placement: the RMW arbiter
--------------------------------

The first placement used the low-power level's fences, which keep the PE rows in two halves
and leave the order of rows inside a half free. At ideal clocks it read -33.2 ps, on RMW unit 1's
arbiter, from an entry's valid flag to the read address. Global routing then left one gcell over
capacity, where the root net of ``g_gate[9]``'s clock branch (RMW unit 1) crossed the south-east
SRAM near (131.7, 31.4).

The placement picture showed rows 6 and 7 drawn with their last column at the array's west
side. RMW unit 1's row buffers, their bank gates and its completion counts followed them, about
80 um west of the unit and its SRAMs, so the arbiter's entry flags and the read address stood
at the two ends of that distance, and the unit's clock branch had to reach both.

The fix fences each PE row in its own band, row 0 at the top and row 7 at the bottom, each a
whole number of cell rows (setting ``row_bands``). Every row then drains at the array's east
edge, beside its RMW unit.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed, ideal clocks
     - Global route overflow
     - Routed (router's extraction)
     - Hold, routed
     - Router DRC
   * - rows fenced in halves
     - -33.2 ps
     - 1 gcell
     - not routed
     - not routed
     - not routed
   * - each row in its own band
     - +37.6 ps
     - 0
     - +35.9 ps
     - +2.4 ps
     - 0

Worst setup slack by path class
-------------------------------

``scripts/path_classes.tcl`` times each stage's saved layout at the slow corner in ``func`` and
gives the worst slack of each class of paths. The place, tree, route and ECO columns are from
the stages of the final layout. The route and ECO columns time OpenROAD's own extraction of
the stage's DEF, and the final column reads the final DEF with the hand-off SPEF of the slow
corner, which is about 10 ps more pessimistic on the PE stages than the sign-off command's
extraction (+46.3 ps at the slow corner). The low-power columns time its final layout at its own
period and at 909 ps.

.. list-table:: Worst setup slack at the slow corner in ``func`` (ps)
   :header-rows: 1

   * - Class
     - Placed
     - Tree
     - Routed
     - ECO
     - Final, SPEF
     - Low-power, 1,111 ps
     - Low-power, 909 ps
   * - PE multiplier
     - 85.4
     - 37.3
     - 57.1
     - 57.1
     - 46.2
     - 93.2
     - -108.8
   * - PE align and add
     - 35.9
     - 35.8
     - 46.3
     - 46.3
     - 36.1
     - 37.0
     - -165.0
   * - PE normalize
     - 86.5
     - 108.8
     - 117.0
     - 116.9
     - 106.8
     - 67.8
     - -134.2
   * - RMW add
     - 121.8
     - 134.2
     - 145.6
     - 145.6
     - 137.5
     - 63.3
     - -138.7
   * - RMW arbiter
     - 131.8
     - 119.9
     - 160.3
     - 147.7
     - 145.3
     - 186.1
     - -15.9
   * - drain read issue
     - 142.6
     - 104.5
     - 156.2
     - 139.3
     - 136.4
     - 138.8
     - -63.2
   * - drain rounding
     - 69.0
     - 54.6
     - 59.8
     - 59.8
     - 52.2
     - 68.0
     - -134.0
   * - gate enables
     - 37.3
     - 107.0
     - 164.8
     - 164.4
     - 158.4
     - 307.3
     - 105.3
   * - SRAM inputs
     - 570.3
     - 470.0
     - 519.5
     - 519.5
     - 546.5
     - 691.9
     - 489.9
   * - from the fill port
     - 191.3
     - 119.4
     - 109.0
     - 109.0
     - 102.6
     - 256.8
     - 54.8
   * - to ``fill_ready``
     - 272.1
     - 215.0
     - 206.3
     - 206.3
     - 202.2
     - 404.4
     - 202.4
   * - from ``res_ready``
     - 193.2
     - 152.8
     - 98.2
     - 98.2
     - 144.8
     - 209.8
     - 7.8
   * - to the result port
     - 308.2
     - 245.6
     - 250.1
     - 250.1
     - 248.4
     - 417.0
     - 215.0
   * - from ``rst_n``
     - 56.6
     - 108.6
     - 91.6
     - 91.2
     - 112.7
     - 57.8
     - -44.2
   * - from the AHB inputs
     - 508.5
     - 543.7
     - 533.6
     - 519.6
     - 544.7
     - 403.7
     - 403.7
   * - to the AHB outputs
     - 847.6
     - 792.1
     - 790.9
     - 790.9
     - 787.9
     - 759.2
     - 759.2
   * - scan ports
     - 281.1
     - 168.8
     - 162.5
     - 162.5
     - 243.5
     - 264.4
     - 162.4
   * - clk to hclk, bound 909 ps
     - 727.2
     - 741.9
     - 753.6
     - 732.6
     - 738.3
     - 823.3
     - 732.3
   * - hclk to clk, bound 909 ps
     - 461.4
     - 458.1
     - 455.6
     - 455.5
     - 450.9
     - 587.3
     - 496.3

The placed column is at ideal clocks. Every class meets at every stage, so none of the RTL
changes that the plan allowed under ``COMAL_SPEED`` was called for, and the define is not used.
The low-power level's layout would miss by up to 165 ps at 909 ps, mostly in the PE stages,
which synthesis at the shorter period and repair with SLVT cells won back. The worst register
class is the PE's align-and-add stage, which the FP16 chunk recurrence closes in two cycles.

Port groups in both modes
-------------------------

The final layout with the hand-off SPEF, at the slow corner (``scripts/path_classes.tcl`` with
the functional constraints and with ``sdc/comal_mxu_shift.sdc``):

.. list-table:: Worst setup slack of each port group (ps)
   :header-rows: 1

   * - Port group
     - ``func``
     - ``shift``
   * - from the fill port (``fill_valid``, ``fill_data``)
     - 102.6
     - 5,593.6
   * - to ``fill_ready``
     - 202.2
     - 5,738.2
   * - from ``res_ready``
     - 144.8
     - 5,635.8
   * - to the result port (``res_valid``, ``res_data``)
     - 248.4
     - 5,784.4
   * - from ``rst_n``
     - 112.7
     - 5,658.7
   * - from the AHB inputs
     - 544.7
     - 5,544.7
   * - to the AHB outputs
     - 787.9
     - 5,787.9
   * - scan ports
     - 243.5
     - 5,608.4

In shift mode the script ended with a failure, because its SRAM input class matched no timed
path: the shift constraints hold ``scan_mode`` high, which holds the SRAM chip enables low. Every
other class was timed in both modes.

The sign-off command's own timing of the same layout in the release 1.3 run lists the slack of
each endpoint with its startpoint for each mode and corner. Grouped by the same ports, its worst
slacks are these (setup at the slow corner, hold at the fast corner, ps):

.. list-table:: Port groups in sign-off
   :header-rows: 1

   * - Port group
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - from the fill port
     - 108.6
     - 2.8
     - 5,599.6
     - 2.8
   * - to ``fill_ready``
     - 207.3
     - 91.5
     - 5,743.3
     - 91.5
   * - from ``res_ready``
     - 148.6
     - 3.2
     - 5,639.6
     - 3.2
   * - to the result port
     - 250.7
     - 46.0
     - 5,786.7
     - 46.0
   * - from ``rst_n``
     - 114.5
     - 7.9
     - 5,660.5
     - 7.9
   * - from the AHB inputs
     - 549.8
     - 5.3
     - 5,549.8
     - 5.3
   * - to the AHB outputs
     - 790.8
     - 54.5
     - 5,790.8
     - 54.5
   * - scan ports
     - 243.6
     - 3.7
     - 5,610.5
     - 3.7

Hold at the ports reads the same in both modes, and the fill and ``res_ready`` inputs come
closest, with 2.8 and 3.2 ps.

The fan-out ports that the review named (DR-19) meet without RTL changes: ``rst_n`` reaches the
13 gate-enable registers with 112.7 ps to spare, and ``res_ready`` its 258 enable loads with
144.8 ps.

Hold
----

Hold is repaired at global routing with a 5 ps margin. On the first routed layout
``scripts/hold_gap.py`` compared the hold slack of each of 18,488 endpoints at global routing
with the final extraction's. Of the 7,314 endpoints within 20 ps of hold at global routing, the
mean change was -0.39 ps, 95% lost at most 1.56 ps, 99% at most 4.76 ps and the worst 10.42 ps.
The margin of 5 ps covers all but the last 1%, which the ECO stage repairs on extracted wires.

The ECO stage then takes out every hold buffer that the final extraction shows is not needed
(section "Repair and hold" of the specification). ``scripts/hold_buffers.tcl`` classifies each
hold buffer of a final layout by the worst hold path through it without hold buffers, in both
modes at the slow and fast corners:

.. list-table:: Hold buffers by need
   :header-rows: 1

   * - Layout
     - Buffers
     - Not needed (none)
     - Within the margin
     - On no timed hold path
   * - Low-power level, release 1.2
     - 3,523
     - 1,073 (30.5%)
     - not listed in its record
     - not listed in its record
   * - Speed grade, ECO stage without the removal step
     - 3,669
     - 1,073 (29.2%)
     - 556
     - 14
   * - Speed grade, final
     - 1,425
     - 13 (0.9%)
     - 428
     - 14

The target was at most 10% not needed. Of the 3,669 buffers the removal step took out 2,244.
By capturing pin the first layout's buffers sat on scan inputs (2,187), register data (1,011)
and SRAM inputs (457). The final layout keeps 907 on scan inputs, 368 on register data, 113 on
SRAM data, 21 on SRAM addresses and 2 on SRAM enables, and 14 on no timed hold path in front of
SRAM and gate enables. The ECO stage's final extraction read 4.0 ps of hold at the fast corner.

The report now also times the worst setup path through each hold buffer at the slow corner.
On the final layout the least is 102.6 ps in ``func`` (``hold5829``, on a fill-port input
path), against the level's worst setup slack of 36.1 ps read the same way, and no hold buffer
lies on a path with less than 100 ps of setup slack. No hold buffer therefore sits on a
setup-critical path, and none needed moving to the branch that needs it::

    Setup slack of the worst setup path through each buffer, at the slow corner
      func_slow     1411 on timed setup paths, least setup slack 102.6 ps (hold5829), 0 under 25 ps, 0 under 50 ps, 0 under 100 ps
      shift_slow    1381 on timed setup paths, least setup slack 5544.7 ps (hold5594), 0 under 25 ps, 0 under 50 ps, 0 under 100 ps

The report failed as it should when it was asked for the fast corner alone, since it can then
time no setup path (``hold buffers: FAIL: no scene at the slow corner, so setup through the
buffers is not timed``, exit 1).

Vt mix and leakage
------------------

Repair used SLVT cells on 9.4% of the 50,259 placed cells (low-power level 3.5%), within the
35% limit. The cells' leakage at full load rose from 0.060 to 0.076 mW at the typical corner
and from 0.566 to 0.658 mW at the slow corner.

Power recovery
--------------

The low-power level recovered power after repair with ``power_recovery_percent``. The speed
grade leaves the step out, because its setup margin is the level's limit, and both power goals
were met without it (below). The saving that recovery would give was not measured.

Power
-----

The sign-off command's power groups at full load, typical corner (``--record`` run of each
level):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Low-power level, 1,111 ps
     - Speed grade, 909 ps
   * - Sequential
     - 9.50
     - 11.62
   * - Combinational
     - 8.15
     - 9.57
   * - Clock
     - 4.35
     - 5.31
   * - Standard cells (goal 29.6 mW at the speed grade)
     - 22.00
     - 26.50
   * - Block with the SRAM estimates (goal 76.0 mW)
     - 59.85
     - 72.57
   * - Standard-cell energy per cycle
     - 24.45 pJ
     - 24.09 pJ

The standard cells draw 1.20 times as much at 1.22 times the clock, so their energy per cycle
is 1.5% lower than the low-power level's.

The project's power check (``make LEVEL=comal_mxu_1100 power-check`` on the final layout):

::

    idle ratio 4.49% of full load, limit 12%: met
    half-load ratio 56.06% of full load, limit 60%: met
    full-load standard-cell power 26.900 mW
    energy per MAC at full load, 96.76% of 40 MACs a cycle: 1.195 pJ with the SRAM views, 0.632 pJ in standard cells
    idle block power with the SRAM views 2.240 mW, limit 4 mW: met

Hand-off views
--------------

``scripts/read_views.tcl`` reads the level's committed views as chip integration reads them.
On the first views of the final layout, every view read without a warning, but the functional
SDC view gave -0.22 ps of hold at the fast corner on ``fill_data``, where sign-off found no miss.
The views' constraints had been written on the unextracted tree, which put the register that the
port budgets name 4.2 ps ahead of the extracted tree's mean at the fast corner. The views are
now written after the constraints are read again on the extracted wires (setting
``views_constraints_on_extraction``), and the rewritten views read +3.94 ps of hold at the fast
corner and +36.10 ps of setup at the slow corner, with every step passing.

Sign-off
--------

The sign-off command's run with ``--record`` on the final layout ended SIGNOFF PASS with 29
checks, and wrote the level's rows of ``runs/signoff.csv`` (commit c4b0e9c). Its log was not
kept. The release run on a clean checkout of that commit built the same layout and gave every
recorded figure again exactly (run record "Release 1.3 sign-off of the four levels from a clean
checkout"), and its report reads::

    setup/func/SS | 0.046307 ns (at least 0), u_array.g_row[4].g_column[3].u_pe.stage2_exponent[0]$_DFF_P_/QN to u_array.g_row[4].g_column[3].u_pe.stage1_magnitude[12]$_DFF_P_/D
    hold/func/FF | 0.001773 ns (at least 0), u_array.g_row[0].g_column[4].u_pe.odd_value[9]$_DFF_P_/QN to g_rmw[0].u_rmw.entry[20]$_DFF_P_/SI
    setup/shift/SS | 5.5498 ns (at least 0), hwdata[23] to u_regs.queue_entries[42]$_DFFE_PP_/D
    port_skew/func/SS/clk | 0.024147 ns (at most 0.04545), u_feed.a_tile_first[0]$_DFFE_PP_/CLK at 0.2886, mean 0.2645; 0 of 478 port registers over
    drop/VDD | 2.2166 % (at most 3), 15.5 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    drop/VSS | 1.8534 % (at most 3), 13 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)
    std_cell_power_mw | 26.5 (at most 29.6)
    power_mw | 72.569 (at most 76)
    bench_mac_efficiency_pct | 96.76 (at least 95)
    SIGNOFF PASS comal_mxu_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The worst setup path is the PE's align-and-add stage, and the worst hold path a scan path from
a PE register into RMW unit 0's row buffer, at the fast corner. In the sign-off slack reports the
hclk paths keep +549.8 ps of setup and +5.3 ps of hold, and the crossings +455.9 ps against their
909 ps bound (``hclk`` to ``clk``). The clock skew in sign-off is 42.3 ps.

Not checked
-----------

* The saving of power recovery, which the level leaves out.
* Hold buffers that the removal step left because a scene needs part of a chain: the report
  counts a chain as needed when its whole delay is, so a few buffers of a needed chain may be
  spare.
* The SRAM input class in shift mode, which has no timed path there (above).
* Why the layout's own extraction, and the hand-off SPEF that it writes, read the worst setup
  path about 10 ps worse than the sign-off command (+36.1 against +46.3 ps). The layout stages
  therefore work with some setup margin in hand, and the views are pessimistic by as much.
* Hold inside the block when a chip times it flat. Sign-off leaves 1.8 ps at the fast corner,
  and flat timing of a chip may read a few picoseconds less.
* The RTL changes that the plan allowed under ``COMAL_SPEED``, which were neither written nor
  tried, since no report called for them.
