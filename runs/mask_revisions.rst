Mask revisions: layouts of comal_mxu_a0 and comal_mxu_a1
========================================================

The base revision ``comal_mxu_a0`` is the speed grade's netlist with spare cells, and the
metal-only revision ``comal_mxu_a1`` joins some of those spares to add a rounding mode (section
"Mask revisions" of the specification). These runs took A0 from the speed grade's netlist to a
signed-off layout with at least 6 ps of hold, and A1 from A0's final routed database to a layout
whose base layers equal A0's. Both were signed off in release 1.4's run of ``make signoff``. Every
layout stage ran with 8 threads.

Base revision: spare cells
--------------------------

Synthesis from A0's own design file gives the speed grade's netlist byte for byte (sha256
6cd6f541…, ``make netlist-check``). The placement script adds the clusters after global
placement and before the scan chains are stitched:

.. list-table:: Spare cells of the final layout
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - ``AO22x1``
     - 68
     - 8.92
   * - ``NAND2x1``, ``NOR2x1``
     - 68 each
     - 5.95 each
   * - ``INVx1``
     - 68
     - 2.97
   * - ``BUFx2``
     - 68
     - 4.96
   * - ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - 34 each
     - 5.95, 4.96, 4.96
   * - ``SDFHx1`` scan flop (one sized to ``SDFHx2`` by repair)
     - 64
     - 23.34
   * - ``TIELOx1``
     - 75
     - 3.28
   * - All
     - 581
     - 71.24

The 64 flops are 46 on ``clk`` (one in each of the 24 grid clusters, four each in
``seq_head``, ``seq_segments``, ``seq_slots`` and ``drain_slot``, two each in ``drain_round``,
``rmw0_control`` and ``rmw1_control``) and 18 on ``hclk`` (six each in ``regs_queue``,
``regs_read`` and ``regs_write``). The spares take 0.45% of the core and 1.1% of the placed cells.
The starting utilization at the floorplan stays 65.0%, since the spares come after it, and the
final core utilization is 72.4% (``make checks``).
The control clusters stand within about 1.2 um of their registers' centroids. The grid clusters
of the west and east columns moved up to 11.5 um off the grid, out of the SRAM halos, and four of
them stand in the channels between SRAMs, where the feeder and RMW logic is. ``drain_slot`` stands
in the west beside the sequencer, where placement puts the drain's slot registers, about 111 um
from ``drain_round`` (``doc/floorplan_a0.png``).

The clock tree puts the core clock's spare flops under four roots, one for each quarter of the
core. The first layout gave 62.0 ps of skew with the SRAM pins at the slow corner in the skew
check, and the final one 61.6 ps, against 69.2 ps on the speed grade.
The equivalence proof of the placed netlist against the RTL, with the spares in it, passes
(``make LEVEL=comal_mxu_a0 equiv-layout``), and the scan shift passes all 16 chains.

Base revision: hold at 6 ps
---------------------------

.. list-table:: Layouts of the base revision
   :header-rows: 1

   * - Run
     - Extraction of the layout stages
     - Hold margin at global routing
     - ECO floor, repair, removal margin
     - Hold buffers, final
     - Setup, hold in sign-off
   * - 1
     - router's
     - 11 ps
     - 9, 10, 11 ps
     - 3,235
     - +44.8, +6.6 ps (slack check)
   * - 2
     - as sign-off
     - 11 ps
     - 6.5, 7.5, 9 ps
     - failed: 5.4 ps after the removal
     - not run
   * - 3
     - as sign-off
     - 11 ps
     - 6.5, 7.5, 9 ps, repair after the removal
     - 3,648
     - +44.8, +9.3 ps (slack check)
   * - 4, final
     - as sign-off
     - 10 ps
     - 6.5, 7, 8 ps, repair after the removal
     - 3,398
     - +45.3, +8.8 ps (``--record`` run)

The first layout repaired hold on the router's extraction, which read the speed grade's hold
2.2 ps above sign-off, so its ECO stage aimed at 9 ps and sign-off read 6.6 ps. From the second
layout on, the routed wires are extracted as sign-off extracts them (section "Extraction gap"
below), and the ECO stage reads what sign-off reads: +44.8 and +9.3 ps on the third layout in
both. The second layout's ECO stage stopped, since taking out hold buffers left 5.4 ps at the
fast corner: each buffer is judged on the timing before the others go, and the joined nets are
routed only after. The stage now repairs hold once more when the removal leaves an end under its
floor. On the third layout ``scripts/hold_gap.py`` compared each endpoint's hold slack at global
routing with the extraction's: of the 6,379 endpoints within 20 ps of hold at global routing,
99% lost at most 3.6 ps once extracted, and the median lost 0.2 ps. The final layout repairs
at global routing to 10 ps, 4 ps past the goal.

In the final layout's ECO stage, global routing's repair left 4,157 hold buffers, the ECO stage's
first repair took the fast corner from +4.9 to +8.9 ps in ``func`` and from -16.9 to +8.9 ps in
``shift``, the removal took out 2,596 of 5,105 hold buffers (one, on the scan enable tree's
input, the resizer would not take out), and the last repair brought the ends that the removal left
at +4.5 ps back to +8.9 ps. ``scripts/hold_buffers.tcl`` on the final layout:

.. list-table:: Hold buffers of the final layout by need
   :header-rows: 1

   * - Needed by
     - Buffers
   * - A scene in both modes, or in one
     - 1,935
   * - Only for the 10 ps margin of global routing's repair
     - 1,386
   * - Not needed, meeting hold with that margin without any hold buffer
     - 74
   * - On no timed hold path
     - 3

So 74 of 3,398 hold buffers (2.2%) meet hold with the margin without any hold buffer on their
paths, against the target of 10%. 1,386 are there for the margin alone: without them a path keeps
between 0 and 10 ps of hold in every scene. Most hold buffers stand on scan inputs (2,109) and
register data (823). The worst setup path through any hold buffer keeps +108.7 ps at the slow
corner in ``func`` (``hold8041``), and none lies on a path with less than 100 ps of setup slack.

Extraction gap
--------------

On the speed grade's final layout, the ECO stage and the hand-off SPEF read the worst setup path
at +35.9 and +36.1 ps where sign-off reads +46.3 ps. The cause is the extractor, not a project
setting: with the same SPEF the layout's timer and sign-off's agree within 0.2 ps, while the
router's extractor reads 37.02 pF of wire capacitance where the extractor that sign-off uses
reads 33.18 pF, from the same rules and cut resistances, which adds 10.4 ps to that path's data
arrival. Analysis type, cut resistances, corners in a session, the extraction model and the order
of constraints and extraction each moved it by 0.0 ps. The record "Setup gap between the
layout's extraction and sign-off" gives the experiments. The mask revisions set
``timing_as_signoff``, so their layout stages and hand-off SPEF extract as sign-off does, and the
released levels keep the router's extraction and rebuild unchanged.

Worst setup slack by path class
-------------------------------

``scripts/path_classes.tcl`` at the slow corner in ``func``. The placed column is at ideal clocks,
the tree column on placement's estimates, the routed column on OpenROAD's extraction of the
routed DEF, and the final columns on the hand-off SPEF, which is sign-off's extraction. The speed
grade's column times its final layout with sign-off's SPEF.

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - Class
     - A0 placed
     - A0 tree
     - A0 routed
     - A0 final
     - A1 final
     - Speed grade final
   * - PE multiplier
     - 86.4
     - 59.0
     - 70.9
     - 70.9
     - 70.9
     - 56.5
   * - PE align and add
     - 35.7
     - 38.9
     - 45.2
     - 45.3
     - 45.3
     - 46.3
   * - PE normalize
     - 89.9
     - 56.7
     - 63.0
     - 63.0
     - 63.0
     - 116.9
   * - RMW add
     - 121.4
     - 95.8
     - 116.8
     - 116.8
     - 116.8
     - 145.8
   * - RMW arbiter
     - 131.8
     - 69.8
     - 82.4
     - 118.6
     - 118.6
     - 148.5
   * - drain read issue
     - 141.9
     - 24.1
     - 84.6
     - 84.5
     - 85.9
     - 139.7
   * - drain rounding (to the ``normal_*`` registers)
     - 69.3
     - 63.4
     - 68.3
     - 68.1
     - 67.9
     - 59.8
   * - drain increment (``normal_*`` to ``out_value``)
     - 124.3
     - 198.4
     - 202.6
     - 202.7
     - 168.3
     - 154.8
   * - gate enables
     - 37.2
     - 95.7
     - 140.8
     - 140.1
     - 109.9
     - 164.2
   * - SRAM inputs
     - 562.2
     - 450.7
     - 474.1
     - 534.8
     - 534.7
     - 551.9
   * - from the fill port
     - 192.7
     - 131.0
     - 109.5
     - 148.3
     - 149.3
     - 108.6
   * - from ``rst_n``
     - 56.6
     - 81.3
     - 116.8
     - 116.7
     - 117.3
     - 114.5
   * - from the AHB inputs
     - 508.0
     - 536.7
     - 503.6
     - 496.0
     - 484.9
     - 549.8
   * - hclk to clk, bound 909 ps
     - 460.8
     - 458.7
     - 452.5
     - 452.7
     - 452.9
     - 455.9
   * - rest of hclk
     - 1,196.9
     - 1,224.3
     - 1,228.2
     - 1,228.2
     - 1,184.8
     - 1,228.5

In shift mode every class meets by over 5.4 ns, and the SRAM input class is reported as held off,
with every SRAM enable held low by ``scan_mode``. The increment stage keeps more on A0 than on
the speed grade (+202.7 against +154.8 ps), since its worst path is ``normal_guard`` to
``out_value[30]`` in both and the layout of the drain moved. On A1 (layout of commit 4d07f9b) the gate enables class keeps
+109.9 ps against +140.1 ps on A0. Its worst path now runs from ``serve_slot``, whose QN the patch
also loads, to ``gate_enable[8]``, and the drain gate's enable loads ``toward_zero``'s hold as
well. The gated increment keeps +168.3 ps.

Base revision: power
--------------------

.. list-table:: Power at full load, typical corner (mW), sign-off's groups and the project's power check
   :header-rows: 1

   * - Figure
     - Speed grade
     - A0
   * - Sequential (sign-off)
     - 11.62
     - 11.70
   * - Combinational (sign-off)
     - 9.57
     - 9.81
   * - Clock (sign-off)
     - 5.31
     - 5.72
   * - Standard cells, goal at most 29.6 (sign-off)
     - 26.50
     - 27.23
   * - Block with the SRAM estimates, goal at most 76.0 (sign-off)
     - 72.57
     - 73.30
   * - Standard cells at full load (power check)
     - 26.900
     - 27.398
   * - Standard cells idle (power check)
     - 1.209, 4.49%
     - 1.593, 5.81%
   * - Half load (power check)
     - 56.06%
     - 56.98%
   * - Idle block power with the SRAM views, limit 4.0
     - 2.240
     - 2.624
   * - Energy per MAC, with the SRAM views and in standard cells
     - 1.195 pJ, 0.632 pJ
     - 1.207 pJ, 0.643 pJ

A0 draws 0.73 mW more than the speed grade at full load in sign-off's groups and 0.38 mW more
idle, where the plan expected 0.1 to 0.3 mW for the spares. In the idle run the clock branch of the
top-level registers, which holds the four roots of the 46 core-clock spares, draws 0.328 mW, and
the trunk 0.264 mW against the speed grade's 0.193 mW, so the idle ratio rises from 4.49% to
5.81%, within the 12% limit. At full load the hold buffers of the 6 ps goal add to it as well:
3,398 against the speed grade's 1,425. The power split was not broken down further.

Metal-only revision: the patch
------------------------------

A1's synthesized netlist (46,363 cells and 8,857 registers at 909 ps, against A0's 46,867 and
8,845) differs from A0's in the twelve new registers and in the cones of ``u_regs.hrdata[0]`` and
the drain's ``out_value``. ``u_drain.read_column[2]`` also showed another cone, with no change in
its RTL, which synthesis restructured, and the patch leaves it alone. ``eco/comal_mxu_a1.tcl`` maps
the cones onto spares of the clusters beside the logic:

.. list-table:: Spares that the patch uses
   :header-rows: 1

   * - Cluster
     - Spares
     - Logic
   * - ``regs_read``
     - 2 flops, 2 AO22, 2 NAND2, 2 NOR2, 2 INV, BUF
     - ``mode_write_pending``, ``mode_round``, the ``MODE`` decode, ``hrdata[0]``
   * - ``regs_write``
     - 2 AO22, 2 NAND2, 2 NOR2, 2 INV, AOI22
     - the address decode, ``mode_round``'s next value
   * - ``regs_queue``
     - 4 flops, 2 AO22, 2 INV, AOI22, OAI22
     - ``queue_round[0..3]``
   * - ``seq_head``
     - 1 flop, 2 AO22, AOI22
     - ``head_round``
   * - ``seq_segments``
     - 2 flops, AO22, AOI22, OAI22
     - ``pair_round[1:0]``, part of the head's 4:1 select
   * - ``seq_slots``
     - 2 flops, AO22, 2 NAND2, 2 INV, AOI22, OAI22
     - ``slot_round[1:0]``
   * - ``drain_slot``
     - AO22, BUF
     - the served slot's select, and a buffer for its wire to the east
   * - ``drain_round``
     - 1 flop, 2 AO22, 2 INV, AOI22
     - ``toward_zero`` and the increment gate

That is 56 spares (12 flops, 44 gates) of 581, 174 connections made and 130 broken (126 spare
inputs taken off their ties, ``hrdata[0]``'s D pin and three loads of ``normal_guard``), and 117
touched nets (44 new, 42 existing signal nets, 19 spare tie nets and the 12 flops' scan nets).
Each spare flop stores its register as synthesis does, with the next value at D and the inverse
at QN, which the equivalence checks need (section "Metal-only revision: equivalence"); the four
inverters more than the first patch serve that. Several spares stand in for gates that no spare kind matches: an AO22 with one pair
tied low serves as an AND2, with its pairs joined as an OR2, and an AOI22 with its pairs joined as
a NOR2. A spare buffer delays ``haddr[4]`` into ``mode_write_pending``, whose path was the shortest
from an AHB input, at +5.2 ps of hold at the fast corner on estimated wires.

The scratch session routed the 117 nets in 2,152 um of wire (M2 54, M3 132, M4 335, M5 550, M6
707, M7 371 um) with 4,160 vias, and every other net stayed byte for byte as in A0's DEF (54,248
nets, 741 clock nets). The router's check found no marker,
open or antenna fault. The GDS of A1 against A0's (``make LEVEL=comal_mxu_a1 changed-masks``):

::

    changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    changed masks: base layers that differ: none
    changed masks: PASS

The change therefore costs the masks of M2 to M7 and V1 to V6, twelve of them. M1, V7, M8, V8 and
M9 and every base layer are unchanged. The touched nets are routed under the clock trunk's
spacing rule, so short nets climb to M5 to M7, and the old wiring of a touched existing net comes
off whichever layers it used, so a narrower layer range would not have saved the upper masks.

Metal-only revision: equivalence
--------------------------------

The sign-off command pairs each register of the final netlist with one of the synthesized netlist
(``equiv``) and of the RTL (``rtl``) by its instance, by its output net, or by function. The new
registers are spare flops under their spare names. The first patch had each spare store the
register's inverse, so that QN gave the value. Five layouts of that patch, each checked with
``--only frozen,equiv,rtl`` or a whole run, and two trials on copies of its final DEF with an
inverter put before each flop's D pin and after its QN pin (storage at synthesis's polarity, the
copies not laid out), gave:

.. list-table::
   :header-rows: 1

   * - Spare flops and names
     - frozen
     - equiv
     - rtl
   * - Inverse stored, output nets as the scan chains named them (first ``--record`` run)
     - pass
     - fail: 10 registers unpaired, 31 ``out_value`` bits with them
     - fail: the same
   * - Inverse stored, output nets under the RTL's names (``u_drain.toward_zero``)
     - not run
     - fail: 10 unpaired
     - pass, 6 of 6
   * - Inverse stored, output nets under synthesis's cell names (``u_drain.toward_zero$_DFFE_PP_``)
     - not run
     - pass, 6 of 6
     - fail: 10 unpaired
   * - The same, with the ten RTL registers under ``[[retimed]]``
     - not run
     - pass
     - error: no random cycle moves what they feed, since random inputs never run the drain
   * - Inverse stored, instances under synthesis's cell names, listed under the frozen check's ``except``
     - pass, 11 of 11, counting 12 cells added and 12 removed
     - fail: ``mode_round``, ``mode_write_pending``, ``hrdata[0]`` and 31 ``out_value`` bits differ
     - fail: the same 34
   * - Trial: value stored, the value after the added inverter under the RTL's name
     - not run
     - pass, 6 of 6
     - pass, 6 of 6
   * - Trial: value stored, QN's net (the inverse) under synthesis's cell name
     - not run
     - fail: 34 registers differ
     - pass, 6 of 6
   * - Patch of commit 4d07f9b: value stored, the scan nets' names kept
     - pass (``--record`` run below)
     - pass, 6 of 6
     - pass, 6 of 6

The trials (run folders ``out_rtl`` and ``out_synth`` under ``/var/cache/comal_mxu/poltest/``) fit
one reading: the check pairs a register that has no name in common by function only when the flop
stores the register at its own polarity, and it takes a net under a register's name as that
register's value, so a name on the inverse breaks the pairing. The patch was therefore
changed to store each register as synthesis does: D takes the next value, QN gives the inverse,
and each hold multiplexer takes inverted inputs (an ``AOI22`` of the inverses, an ``OAI22`` with the
enable's terms swapped, or an ``AO22`` and inverter). Four spare inverters were needed for that:
the next value of ``mode_write_pending`` and of ``mode_round``, ``mode_round``'s own value for its
hold, and ``toward_zero`` for the increment gate. The flops keep their spare names and their scan
nets' names, and no net is renamed. On the patched netlist (``patch.def``, not yet routed)
``--only equiv,rtl`` passed both, and the routed layout passed them in the ``--record`` run.

Metal-only revision: timing
---------------------------

The spliced layout's timing stage, on sign-off's extraction, reads the same worst paths as A0's
final layout: setup +45.3 ps at the slow corner and hold +9.0 ps at the fast corner in both modes,
with no slew, capacitance or fanout miss, so no hold repair with spare buffers was needed. The
figures below come from a timing session on A1's ECO database of commit 4d07f9b with sign-off's
extraction (run folder ``/var/cache/comal_mxu/a1_newpaths2/``).

.. list-table:: The new registers' worst paths on A1's final layout, ``func`` (ps)
   :header-rows: 1

   * - Register (spare flop)
     - Setup into it, slow
     - Setup from it, slow
     - Hold into it, fast
   * - ``mode_write_pending`` (``spare_regs_read_flop_0``)
     - +591.1
     - +1,705.5 (to ``mode_round``, hclk)
     - +27.8
   * - ``mode_round`` (``spare_regs_read_flop_1``)
     - +722.4
     - +1,684.5
     - +32.4
   * - ``queue_round[0..3]`` (``spare_regs_queue_flop_0`` to ``3``)
     - +494.0 to +510.4
     - +691.4 to +696.2 (into ``head_round``, crossing bound)
     - +31.4 to +44.9
   * - ``head_round`` (``spare_seq_head_flop_0``)
     - +691.4
     - +706.3
     - +38.1
   * - ``pair_round[1:0]`` (``spare_seq_segments_flop_0``, ``1``)
     - +202.5, +160.8
     - +673.0, +683.2
     - +28.8, +25.2
   * - ``slot_round[1:0]`` (``spare_seq_slots_flop_0``, ``1``)
     - +212.1, +213.4
     - +600.5, +607.3
     - +36.0, +31.6
   * - ``toward_zero`` (``spare_drain_round_flop_0``)
     - +179.4
     - +148.2 (to ``out_value[30]``)
     - +29.3

The gated increment keeps +148.2 ps from ``toward_zero`` and +167.4 ps from ``normal_guard``,
against +202.7 ps on A0, so the spare AO22 beside ``normal_guard`` costs about 35 ps of that
stage, and the inverter that gives ``toward_zero`` from the flop's QN about 8 ps more on its own
branch (the first patch kept +156.1 ps there). The served slot's flag crosses from the
sequencer's corner to ``drain_round`` through a spare buffer in ``drain_slot`` and keeps +179.4 ps.

Endpoint by endpoint, A1's hold slack at the fast corner in ``func`` against A0's final layout,
both on sign-off's extraction (``scripts/hold_gap.py``, A0's listing from
``/var/cache/comal_mxu/a0_final_timing/``): of 18,552 endpoints in both, 99% moved by 0.44 ps or
less, and the most that any lost is 4.38 ps, on the scan inputs of ``u_drain.values_left[6]``
(19.43 to 15.05 ps) and ``values_left[5]``, with ``serve_slot``'s scan input next (13.37 to
9.01 ps). Their paths were not traced. The 12 new endpoints keep at least +25.2 ps. The
worst hold of the block stays +9.0 ps.

Metal-only revision: sign-off
-----------------------------

The rounding-mode bench ran on the unpatched RTL too and failed all six runs, and on A1's RTL it
passes all six beside the locked testbench's twelve. On A1's RTL coverage reaches 100% of lines
and branches, and mutants 30 of 30 and 18 of 20 in control logic; the survivors are the speed
grade's 92 (``comal_rmw.sv``, RMW unit 1's arbiter candidate stuck at 0, which only reorders the
picks) and 109 (``comal_seq.sv``, ``quiet_done`` stuck at 1, which lets ``BUSY`` fall one cycle
after ``DONE`` moves instead of five). The default draw put no mutant in the new logic, so the
rounding bench's own planted faults stand for it: 13 of 14 were caught, and the fourteenth (the
queue bit taking ``MODE``'s next value) is equal by construction, since a ``DESC`` write never
shares a cycle with a ``MODE`` data phase. The mask script failed on a copy of a GDS with one
``NAND2`` moved by a site (14 base layers differing), and on a missing, a truncated and a text
file.

The first sign-off run with ``--record``, on the layout of commit 46c29ad (DEF sha256
edb55df7…), ended SIGNOFF OPEN with 29 checks passed and ``rtl`` on the pending list, with its
spare flops storing each register's inverse. The run with ``--record`` on the layout of commit
4d07f9b (DEF sha256 89bdeff2…), whose spare flops store each register as synthesis does, passed
29 checks and ``rtl``'s six items, and ended SIGNOFF FAIL only because the ``rtl`` row still stood
in ``signoff/pending``; commit e368b5d removed it. The run wrote A1's rows of ``runs/signoff.csv``,
and its report reads::

    frozen: base_layers 0 changes; clock_tree 0 changes; ports, pins, pin_order, outline 0 changes
    frozen: layer/V7, layer/M8, layer/V8, layer/M9 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 117
    setup/func/SS | 0.045318 ns (at least 0), u_array.g_row[7].g_column[3].u_pe.stage2_exponent[0]$_DFF_P_/QN to u_array.g_row[7].g_column[3].u_pe.stage1_magnitude[13]$_DFF_P_/D
    hold/func/FF | 0.009 ns (at least 0), u_array.g_row[1].g_column[1].u_pe.product_exponent[0]$_DFF_P_/QN to u_array.g_row[1].g_column[0].u_pe.stage2_exponent[3]$_DFF_P_/SI
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row comal_mxu_a1:rtl: remove the row
    drop/VDD | 2.2204 % (at most 3), 15.5 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    std_cell_power_mw | 27.234 (at most 29.6)
    power_mw | 73.303 (at most 76)
    hold_slack_ns | 0.009 (at least 0.006)
    SIGNOFF FAIL comal_mxu_a1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, levels, faults, record

Release 1.4's ``make signoff`` run on a clean checkout of commit 5659233 rebuilt both layouts to
the same DEFs and gave SIGNOFF PASS on both, A0 with 30 checks and A1 with 31, with the release
bars (run record "Release 1.4 sign-off of the six levels from a clean checkout").

The base revision's run with ``--record`` on the layout of commit 6f25485 (DEF sha256
53e1ff96…) ended SIGNOFF PASS with 29 checks (commit 87ead6f), and its report reads::

    setup/func/SS | 0.045318 ns (at least 0), u_array.g_row[7].g_column[3].u_pe.stage2_exponent[0]$_DFF_P_/QN to u_array.g_row[7].g_column[3].u_pe.stage1_magnitude[13]$_DFF_P_/D
    hold/func/FF | 0.008844 ns (at least 0), spare_regs_queue_flop_0/QN to spare_regs_queue_flop_1/SI
    setup/shift/SS | 5.496 ns (at least 0), hwdata[20] to u_regs.queue_entries[18]$_DFFE_PP_/D
    port_skew/func/SS/clk | 0.024594 ns (at most 0.04545), u_feed.b_data[26]$_DFFE_PP_/CLK at 0.3032, mean 0.2786; 0 of 478 port registers over
    drop/VDD | 2.2204 % (at most 3), 15.5 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    drop/VSS | 1.8569 % (at most 3), 13 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.168)
    equiv registers | 8902 of 8902 registers' next states proved equal to the synthesised netlist
    std_cell_power_mw | 27.23 (at most 29.6)
    power_mw | 73.299 (at most 76)
    hold_slack_ns | 0.008844 (at least 0.006)
    SIGNOFF PASS comal_mxu_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not checked
-----------

* Hold inside the block when a chip times it flat; the revisions keep 8.8 and 9.0 ps for it.
* The project's own equivalence run of A1's final netlist against its RTL. On the first patch the
  equivalence checker, with the flow's job, found no pairing for the new registers and gave no
  answer (exit 2). On the patch at synthesis's polarity it gave no answer again (exit 2, 8,635
  points unproved and 65 registers of the RTL without a partner), and once more with both resets
  named and held for four cycles (its search ran out of time at 2,911 s, run folder
  ``/var/cache/comal_mxu/a1_eq_reset``). The same job on A0's final netlist proved it equal to the
  speed grade's RTL (EQUIVALENT, exit 0, run folder ``/var/cache/comal_mxu/a0_equiv_final``), so
  what keeps the checker from an answer lies in the patch, not in the layout's netlist as such. A1's proof rests on sign-off's
  ``equiv`` and ``rtl`` and the project's ``equiv-synth``.
* Why the router's extractor and sign-off's differ, beyond the 1.6 ps that the cells' obstructions
  explain (run record "Setup gap between the layout's extraction and sign-off").
* Coupling onto the clock next to A1's touched wires. After the splice the router's check of A1's
  layout warns of metal inside the spacing of the clock tree's non-default rule at 20 places, and
  names only the first::

      [WARNING DRT-9801] Metal lies inside the spacing of a non-default rule at 20 places; the first is of net clknet_1_0__f_clk.

  The check finds no violation of the layer rules (0 markers), and gives the same count on A1's
  final DEF. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing, not
  to the rule's, and analyzes no coupling onto the clock.

  ``scripts/clock_rule_spacing.py`` measures these places on a routed DEF. It holds every wire, via
  and patch of a net with a rule (the clock nets under ``CTS_NDR_0`` to ``CTS_NDR_2``) to that
  rule's spacing on its layer, except the wiring that the DEF marks as ``TAPER`` at the pins, and
  measures the gap to the metal of every other signal net, vias included, edge to edge and
  Euclidean past corners. On A1's final DEF (sha256 89bdeff2…) it finds all 20 places, each
  between a clock net and a touched net, and on A0's and B0's final DEFs (sha256 53e1ff96… and
  b4b917be…) it finds none.
  Seventeen lie at the layers' minimum spacing (half the rule's) and three between the two. They lie
  in the west, beside the sequencer's, feeder's and fabric clock's roots, and on ``_009358_`` and
  ``clknet_0__009358_`` in the east.

  The place that an earlier one-off reading missed is the second one where the feeder root's M6
  wire meets ``slot_round_0_load_inverse``. The clock wire ends 6 nm short of that net's patch,
  0.033 um from it at a corner, and the via at the wire's end runs 1 nm alongside the patch at
  0.032 um. The router marks each rule shape (a wire or a via) once against each other net, at that
  net's nearest shape, so the wire and its via make two places. This was found by taking shapes out
  of a copy of A1's DEF and running the router's check on that corner again: its count fell from
  two to one without the clock wire, without the via or without the patch. The script groups its
  pairs of shapes into places in the same way, and at each of its 20 places the router's check,
  limited to a 4 nm box there, finds one.

  The table below was written by the script with this command, which exits 1, as it does wherever
  it finds a place. Each of the three DEFs takes about 8 s. With ``--only-nets
  build/comal_mxu_a1/layout/patch_nets.txt`` it keeps all 20, since every place involves a touched
  net::

      lef=$FLOW_HOME/platforms/asap7/lef
      python3 scripts/clock_rule_spacing.py --def build/comal_mxu_a1/final/comal_mxu_a1.def \
        --lef $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x64.lef $lef/fakeregfile_128x64.lef \
        --table a1_places.rst \
        --table-title "A1's places inside the clock rule's spacing (gap between the two nets' metal)"

  .. list-table:: A1's places inside the clock rule's spacing (gap between the two nets' metal)
     :header-rows: 1

     * - Clock net
       - Other net
       - Layer
       - x, y (um)
       - Gap, rule (um)
     * - ``clknet_1_0__f_clk``
       - ``_024668_``
       - M2
       - 14.261, 56.097
       - 0.018, 0.036
     * - ``clknet_0__009438_``
       - ``_039650_``
       - M3
       - 25.551, 22.331
       - 0.018, 0.036
     * - ``clknet_0_clock_u_feed_root``
       - ``net436``
       - M3
       - 26.145, 48.747
       - 0.032, 0.036
     * - ``_009358_``
       - ``_025237_``
       - M4
       - 144.346, 53.652
       - 0.024, 0.048
     * - ``clknet_0_clock_u_seq_root``
       - ``net391``
       - M4
       - 50.404, 54.084
       - 0.024, 0.048
     * - ``clknet_0_hclk``
       - ``queue_round_1_next``
       - M4
       - 22.616, 48.420
       - 0.039 at a corner, 0.048
     * - ``clknet_leaf_2_clk``
       - ``net419``
       - M4
       - 22.619, 46.596
       - 0.024, 0.048
     * - ``clock_u_seq_root``
       - ``net391``
       - M4
       - 49.547, 54.084
       - 0.024, 0.048
     * - ``clknet_0_clock_u_feed_root``
       - ``spare_seq_segments_tielo_0_net``
       - M5
       - 17.220, 54.036
       - 0.024, 0.048
     * - ``clknet_leaf_2_clk``
       - ``_024712_``
       - M5
       - 14.292, 55.534
       - 0.024, 0.048
     * - ``clknet_leaf_6_clk``
       - ``_024629_``
       - M5
       - 27.972, 54.654
       - 0.024, 0.048
     * - ``clock_u_seq_root``
       - ``net419``
       - M5
       - 23.268, 50.844
       - 0.024, 0.048
     * - ``clknet_0__009358_``
       - ``net391``
       - M6
       - 97.308, 54.064
       - 0.032, 0.064
     * - ``clknet_0__009438_``
       - ``write_start``
       - M6
       - 25.374, 22.320
       - 0.032, 0.064
     * - ``clknet_0_clock_spare_north_west_root``
       - ``_024712_``
       - M6
       - 17.838, 55.024
       - 0.032, 0.064
     * - ``clknet_0_clock_u_feed_root``
       - ``slot_round_0_load_inverse``
       - M6
       - 26.575, 54.384
       - 0.033 at a corner, 0.064
     * - ``clknet_0_clock_u_feed_root``
       - ``slot_round_0_load_inverse``
       - M6
       - 26.578, 54.384
       - 0.032, 0.064
     * - ``clknet_0_hclk``
       - ``_024819_``
       - M6
       - 22.062, 49.392
       - 0.032, 0.064
     * - ``clknet_leaf_2_clk``
       - ``_024712_``
       - M6
       - 14.316, 53.424
       - 0.032, 0.064
     * - ``clock_u_seq_root``
       - ``net391``
       - M6
       - 38.628, 53.936
       - 0.032, 0.064

  The reading leaves out cell pins and obstructions, the block's pins and the supply wiring. The
  router's count leaves the supply wiring out as well. On A0, where it finds no place, supply rails
  and straps come inside the rule's spacing of clock wires at 21 pairs of shapes. The reading
  also leaves out the spacing between cuts, for which the rule gives no value, and end-of-line,
  corner and wide-metal rules. Its grouping of pairs into places matches the router's count on
  these three DEFs, and where a clock net meets a neighbour at several shapes in some other way the
  two counts can differ. The touched nets were routed in the scratch session under the rule, but the
  clock wires there are held as special wiring without it, which most likely lets the router keep
  only the minimum spacing to them. The crosstalk that these places add to the clock was not
  analyzed, and the layout was not changed for them.
