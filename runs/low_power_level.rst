Low-power level: layouts of comal_mxu_lp
=========================================

The low-power level builds the frozen RTL with ``COMAL_LOW_POWER`` defined into the dense level's
outline (section "Low-power level" of the specification). These runs took it from its first
synthesis to a routed block that meets every target of the dense level and both power goals.
Every layout stage ran with 8 threads, the power check and the four-state run with 4. The final
layout is that of commit a3754e9, built again unchanged by every later commit.

RTL and synthesis
-----------------

The define adds 110 clock gates and removes the hold multiplexers of the 2,304 flops of the PE
shadow registers and the RMW row-buffer entries. With the define, the locked testbench passed
all 12 runs (``mac_efficiency_pct`` 96.76), coverage reached 754 of 754 lines and 343 of 343
branches, and mutants were caught 30 of 30 and 18 of 20 in control logic. The two survivors,
92 (the arbiter of RMW unit 1) and 109 (``quiet_done`` in the sequencer), lie in unchanged code,
and 92 also survives on the frozen levels (runs/mutants.rst). Without the define, synthesis gave a
netlist byte for byte equal to that of the committed RTL before the change.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Frozen RTL
     - With ``COMAL_LOW_POWER``
   * - Cells
     - 47,771
     - 45,450
   * - Registers
     - 8,845
     - 8,845
   * - Clock gate cells
     - 13
     - 123
   * - Area
     - 10,211.5 um2
     - 9,996.2 um2
   * - Worst slack at ideal clocks
     - -33.7 ps
     - -33.9 ps

A netlist synthesized from an RTL copy whose count gate lacked the reset term failed all 12
gate-level runs of the sign-off command, ``core_reset`` from every start (DR-15). The four-state
reset run passed on that copy too, because its clock-gate model turns an unknown enable into
edges, so it does not cover that fault.

Clock tree
----------

The first tree built the bank gates' subtrees in the same call as their groups'. The builder
then tapped each bank gate like a register, and the shadow registers came about 60 ps after the
rest of their row::

    clk at the slow corner: 8680 registers, latency 233.4 to 356.8 ps, mean 273.4 ps, skew 123.4 ps
      g_gate[0].u_gate.u_cell        490 registers, 239.8 to 243.4 ps, mean 241.5 ps
      u_array.g_row[0].g_column[0].u_pe.u_even_gate.u_cell    24 registers, 301.4 to 302.5 ps, mean 302.1 ps
    Error: cts.tcl, 286 clock tree: clk skew 123.4 ps at the slow corner is over the specification's 80 ps

Building the bank gates' subtrees first, so that each group's subtree sees the delay behind
them, brought the skew to 51.6 ps. The SRAM gates were first tapped from the built trunk one
level up at a time until their pins led the register mean by 25 ps or more. Each move hung a
gate with a long wire on a net high in the trunk, which slowed every group below that net, and
the group means spread from 275 to 313 ps. The SRAM gates now carry two BUFx2 buffers while the
trunk is built and lose them after, which leaves the trunk's loads as balanced, and the skew came
to 47.0 ps with the pins 19 to 42 ps ahead of the register mean.

Trials on the same placement, each through the clock tree with hold repair after it, at the
slow corner (the setup slack after repair and power recovery):

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew
     - Mean latency
     - Hold buffers after the tree
     - Setup slack
   * - Subtree and trunk skew limits of 30 ps, leaves at 45 ps, hold margin 10 ps
     - 47.0 ps
     - 266.6 ps
     - 2,787
     - +21.9 ps
   * - As above, both skew limits at 0 (no skew on purpose)
     - 42.5 ps
     - 280.1 ps
     - 3,071
     - +26.3 ps
   * - As above, both skew limits at 10 ps
     - 34.7 ps
     - 326.6 ps
     - 3,564
     - +25.9 ps
   * - As above, leaves at the libraries' pace of 32.6 ps
     - 40.8 ps
     - 301.6 ps
     - 3,242
     - +26.7 ps
   * - First row, hold margin 5 ps
     - 47.0 ps
     - 266.6 ps
     - 2,265
     - +21.9 ps
   * - Hold margin 5 ps, bank gates more than 10 ps late tapped one level up (24 of 98)
     - 45.6 ps
     - 267.1 ps
     - 2,304
     - +32.4 ps

The tighter limits lowered the skew but lengthened the tree, and more hold buffers followed.
``repair_clock_tree`` with a skew limit of 20 ps changed nothing on the built tree, since its
skew is on purpose in the builder's terms. Most of the remaining skew lies between the group
gates, whose means spread over about 25 ps, against 14 ps on the dense level.

The tap of late bank gates served on that placement, but not on the placement with the dense
level's pins (below). There it judged 73 of the 98 bank gates late on the placement's estimate,
and the trunk came out 4 to 11 levels deep::

    clock tree: 73 of 98 bank gates tapped one level up in their groups, 0 buffers left without loads removed
    clk at the slow corner: 8680 registers, latency 293.6 to 389.4 ps, mean 349.3 ps, skew 95.8 ps
    Error: cts.tcl, 346 clock tree: clk skew 95.8 ps at the slow corner is over the specification's 80 ps

On the same placement, without the tap, the skew was 50.8 ps with a trunk 6 to 9 levels deep,
and with both skew limits at 15 ps it was 34.5 ps, but with 824 tree cells against 598. The tap
was dropped, and the level keeps the limits of 30 ps and leaves at 45 ps.

Pins and placement
------------------

The first layouts placed their own pins on the dense level's edges and spans, but 341 of the 351
signal pins stood elsewhere along them, since the pin placer follows the netlist. The level now
puts every signal pin where the dense level's committed LEF view has it (commit b8971c8), and the
hand-off DEF gives every pin the dense level's place and layer. That placement moved cells a
little, and three things failed on it in turn, each caught by the flow's own checks:

* the bank-gate tap above, which took the skew to 95.8 ps and was dropped;
* global routing, which left one gcell over the inner B feeder bank one track over its three on
  M6, where a trunk branch to the feeder channel met a scan net. The level's settings now let up
  to four such gcells pass to detailed routing, whose check still stops on any fault;
* the floorplan check in CI, which found one register of PE row 4 one row above the middle edge,
  where legalization had pushed it after the fences were taken away. Placement now moves such a
  cell three rows into its own half and legalizes again (commit a8a5c85)::

    placement: 1 PE cells moved back into their halves
    check_floorplan: 0 failed

  The flow's own view reader then refused the LEF view of that layout: ``place_pin`` places a pin
  by its centre, and an M6 pin of the odd width of 69 nm came out 70 nm wide and 1 nm past the
  die's east edge (``res_data[0] on M6 touches edges 'outside', wanted east``). The floorplan now
  copies each shape exactly from the reference view (commit a3754e9), and every pin of the final
  layout equals the dense level's in place, layer and shape. That moved the placement once more:
  no PE cell crossed the middle edge, and global routing left two gcells over capacity, which
  detailed routing cleared with no violation.

Hold buffers
------------

``scripts/hold_buffers.tcl`` traces every hold buffer to the pins that it serves and times the
worst hold path through it without the hold buffers in each mode at the fast and the slow corner,
with the extracted wires. The first layout repaired hold after the tree, on the placement's
wires, and again at global routing and in the ECO stage, as the dense level does. Its breakdown
showed that the SRAM clock lead worked, and that many of the rest were placed for nothing:

.. list-table::
   :header-rows: 1

   * - Capturing pin
     - Dense level (release 1.1)
     - First layout (e7cc4e8)
     - Final layout (a3754e9)
   * - SRAM address, data and enable
     - 1,574
     - 489
     - 604
   * - Scan input
     - 1,387
     - 2,115
     - 1,925
   * - Register data
     - 511
     - 922
     - 994
   * - All
     - 3,472
     - 3,526
     - 3,523
   * - Needed at the fast corner in ``func``
     - 2,241
     - 1,374
     - 1,811
   * - Not needed in any scene, nor for the repair's margin
     - 320
     - 1,328
     - 1,073

The SRAM inputs lost three fifths of their buffers. The scan inputs and the register paths
gained as many, because the bank gates and the SRAM lead spread the register skew from about
20 ps to 35 to 50 ps, and most scan chains cross between a group's own registers and its bank
registers. Of the final layout's buffers, 1,073 meet hold without them on the extracted wires,
placed on the estimates of global routing. Repairing hold first at global
routing, whose wires are nearer the final ones, took a trial layout from 3,526 to 2,955 buffers
(the layout of da7ef6a). That layout's tree left 14 buffers without loads where bank gates had
moved up their subtrees, and the skew check refused their nets. Without those buffers, the ECO
stage of the next layout found ends at -0.8 ps and repaired them with 688 buffers at release
1.0's margin of 2 ps. At 0.5 ps, the difference between the ECO stage's extracted hold slack and
sign-off's on the first layout (7.8 against 7.4 ps), it added 408.

With the dense level's pins (layout of a8a5c85) the ECO stage found nothing to repair, at +1.7 ps
of hold and 2,992 hold buffers, 14% fewer than the dense level. Sign-off then read -3.4 ps::

    FAIL  slack        31 of 33 items passed, 514 s
            fail hold/func/FF: -0.003449 ns (at least 0), fill_data[116] to u_feed.fill_b_word[52]$_DFFE_PP_/D; 26 of 18308 endpoints miss, by 0.0289 ns in all

All 26 ends are input ports (``fill_data``, ``hwdata``, ``scan_in``). Their budgets count from a
register at the mean clock arrival, which the constraints choose when they are read. The ECO stage
read them before it extracted the wires, sign-off after, and the hold-buffer breakdown, which also
reads them after, showed -2.0 ps on the same layout. The fill-side registers stand about 35 ps
after that reference at the fast corner, so these paths have little hold to spare. The ECO stage
now reads the constraints again on the extracted wires where the settings ask for it, and the
low-power level asks. It then read -2.3 ps, and at release 1.0's margin of 2 ps it added 902 hold
buffers (layout of 53f1ef7). On the final layout (a3754e9) global routing placed 2,771 hold
buffers and the ECO stage 752, 3,523 in all, 1.5% more than the dense level.

Power
-----

The power check ran on each routed layout at the typical corner with the bench's idle, half-load
and sustained runs. By kind of cell, at full load (mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - Dense level
     - Low-power level
     - Change
   * - SRAM views
     - 30.123
     - 19.813
     - -10.311
   * - Flops of the gated banks (2,368)
     - 2.591
     - 0.358
     - -2.233
   * - Other flops (6,477)
     - 9.300
     - 9.208
     - -0.092
   * - Clock gates
     - 0.027 (13)
     - 0.104 (123)
     - +0.076
   * - Clock buffers
     - 5.024 (424)
     - 4.303 (528)
     - -0.721
   * - Hold buffers
     - 0.796 (3,472)
     - 0.713 (3,523)
     - -0.083
   * - Other logic
     - 8.073
     - 7.800
     - -0.273
   * - Standard cells
     - 25.810
     - 22.485
     - -3.325

By gated bank, in the flops themselves and in the bank's gates (mW at full load):

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops
     - Dense level
     - Low-power level, flops
     - Gates
   * - PE even shadows and tags
     - 40
     - 960
     - 1.041
     - 0.131
     - 0.051 with the odd gates
   * - PE odd shadows and tags
     - 40
     - 960
     - 1.057
     - 0.165
     -
   * - RMW row-buffer entries
     - 16
     - 384
     - 0.422
     - 0.060
     - 0.010
   * - RMW completion counts
     - 2
     - 64
     - 0.071
     - 0.002
     - 0.001
   * - SRAM clock pins
     - 12
     - none
     - 30.123 in the SRAM views
     - 19.813 in the SRAM views
     - 0.015

The SRAM gates gave the SRAM saving, 10.3 mW at full load and 29.1 mW at idle, which the plan
put at about 9.9 mW. It rests on the kit's SRAM views, which charge every clock edge whatever
the enables. The bank gates gave 2.2 mW in their flops and most of the 0.8 mW in the clock
buffers, which now toggle behind the bank gates only on loads. The larger leaf clusters offset
the 98 leaf buffers of the bank gates. The hold multiplexers that the gated banks lost and the
cells that the power recovery sized down gave 0.3 mW in the other logic. The hold buffers gave
0.1 mW, as many of them but more of them BUFx2. The layouts differ by up to 0.6 mW among
themselves: the layout of a8a5c85, whose tree had 482 cells and 2,992 hold buffers, drew
21.845 mW.

.. list-table::
   :header-rows: 1

   * - Power check, typical corner
     - Dense level
     - Low-power level
   * - Standard cells: idle, half load, full load
     - 1.268, 14.391, 25.810 mW
     - 1.049, 12.609, 22.485 mW
   * - SRAM views: idle, half load, full load
     - 30.086, 30.121, 30.123 mW
     - 1.031, 13.715, 19.813 mW
   * - Idle and half-load ratios (limits 12% and 60%)
     - 4.91%, 55.76%
     - 4.66%, 56.08%
   * - Idle block power with the SRAM views (limit 4.0 mW)
     - 31.354 mW
     - 2.080 mW
   * - Energy per MAC at full load, with the SRAM views and in standard cells
     - 1.606 pJ, 0.741 pJ
     - 1.214 pJ, 0.645 pJ

Half load rose a little, to 56.08%, since the share that does not scale with M (twice the
half-load ratio less one) rose from 11.52% to 12.16% as the array's power fell. Idle power is the trunk, the gate enables, the
sequencer and the AHB slave, as before, and 1.03 mW of SRAM leakage.

Sign-off
--------

The sign-off command ran on the first layout (e7cc4e8) without a record row, and every check but
``record`` passed: setup +27.9 ps, hold +7.4 ps, standard-cell power 21.889 mW and block power
59.737 mW. On the final layout, ``signoff run signoff/comal_mxu_lp.toml --record -j 6`` ended::

    SIGNOFF PASS comal_mxu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=7317.7 ... power_mw=59.849 period_ns=1.111 setup_slack_ns=0.037002
      hold_slack_ns=0.007101 ... std_cell_power_mw=22.002

Its power groups against the dense level's release run (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Dense level
     - Low-power level
   * - Sequential
     - 11.826
     - 9.502
   * - Combinational
     - 8.539
     - 8.153
   * - Clock
     - 4.954
     - 4.347
   * - Standard cells (goal at most 22.9)
     - 25.318
     - 22.002
   * - Macros, views and the specification's SRAM power
     - 48.158
     - 37.847
   * - Block (goal at most 63.0)
     - 73.477
     - 59.849

Against the dense level's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Dense level
     - Low-power level
   * - Placed cells, cell area
     - 53,090, 7,498.1 um2
     - 51,138, 7,317.7 um2
   * - Hold buffers
     - 3,472
     - 3,523
   * - Setup slack, slow corner, ``func``
     - +141.5 ps
     - +37.0 ps
   * - Hold slack, fast corner
     - +4.0 ps
     - +7.1 ps
   * - Skew over the registers, sign-off
     - 16.1 ps
     - 34.6 ps
   * - Skew with the SRAM pins, skew check, slow corner
     - 21.4 ps
     - 52.5 ps
   * - IR drop fed over the M9 pins, VDD and VSS
     - 2.44%, 2.04%
     - 1.82%, 1.52%

Its clocks check read 34.6 ps of skew over the registers and at most 17.3 ps between a port
register and the mean, within 55.6 ps, and its ir check 1.82% on VDD and 1.52% on VSS. The drc check
ran the kit's deck on 36 of the 176 windows, as on the dense level, and found nothing beyond the
stock rules.

Not covered here: the shift-mode hold between the clocks at the chip level, dynamic IR drop, and
real SRAM views. The skew check's table of groups files the two clock pins of a 128x64 SRAM under
one of their gates, although its skew figure counts each pin.
