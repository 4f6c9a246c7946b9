Comal-MXU releases
==================

Release 1.8
-----------

Release 1.8 makes A1 and B1 again as metal-only changes of release 1.7's A0 and B0, which stay as
released with the other levels. A1 changes the masks of M2 to M7 and V1 to V6 alone against A0,
and B1 those of M2 to M5 and V1 to V4 alone against B0.

Contents of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~

* A1's netlist patch ``eco/comal_mxu_a1.tcl`` with queries that fit the mended A0: the read data
  hold of ``hrdata[0]`` on either product of its ``AO32``, the head load's inverse on its loads,
  the slots' loads on any pin of their holds, and the drain's wake at an ``AO32`` hold.
* B1's netlist patch ``eco/comal_mxu_b1.tcl`` with the names of the mended B0, found by
  ``scripts/match_signals.py``, rounding loads followed through shared inverters and buffers, and a
  spare buffer on the capture of bit 9 of the completed-tile count.
* A1 keeps its old wiring as B1 does, on M2 to M7. Spare tie nets that only lose pins are routed
  whole (setting ``metal_whole_nets``), and the route's check counts markers between held wires
  with no new wiring near apart, for the check of the spliced layout to read. The timing stage's
  floors are 6.05 ps (A1) and 6.2 ps (B1), 6 ps plus each base level's gap to sign-off.
* A1 and B1 are metal-only levels again, each with its mask allowance, the masks check in its
  checks and a ``[frozen]`` table against its base level's final DEF.
* The interface dates the take of a descriptor when no segment was being filled. Review row DR-37
  closed; run record "Release 1.8: A1 and B1 as metal-only changes of the mended A0 and B0".

Figures of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

Each figure comes from the level's ``--record`` run on its release 1.8 layout, and each run gave
SIGNOFF PASS. The release run of commit 7dffcdb rebuilt every level to the same DEF and gave SIGNOFF
PASS on each with the release bars in 205 minutes (run record "Release 1.8 sign-off of the eight
levels from a clean checkout"). The skew is the skew check's at the slow corner, with sign-off's
over the registers in brackets, and the ``rst_n`` row is read with OpenSTA on the final netlist with
the slow SPEF and the 5% derate. The other levels' figures are release 1.7's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``comal_mxu_a1``
     - ``comal_mxu_b1``
   * - Core clock ``clk``, setup, SS 0.63 V 100 C
     - 0.909 ns, slack >= 0
     - +45.2 ps ``func``, +5,536.4 ps ``shift``
     - +28.9 ps ``func``, +5,543.1 ps ``shift``
   * - Fabric clock ``hclk``, setup
     - 2.0 ns, slack >= 0
     - +536.4 ps ``func``
     - +543.1 ps ``func``
   * - Crossings between the clocks
     - at most 0.909 ns
     - +482.3 ps against the bound
     - +509.2 ps against the bound
   * - Hold, fast corner, both modes
     - at least 6 ps
     - ``clk`` +6.4 ps, ``hclk`` +10.2 ps (``shift`` ``clk`` +6.4, ``hclk`` +8.9)
     - ``clk`` +6.2 ps, ``hclk`` +8.4 ps (``shift`` ``clk`` +6.2, ``hclk`` +6.9)
   * - Core-domain clock skew, with the SRAM pins
     - 80 ps
     - 58.5 ps (40.7 ps)
     - 61.2 ps (31.0 ps)
   * - Sustained MAC efficiency, M = 8, K = 1024
     - at least 95%
     - 96.76%
     - 96.76%
   * - Standard-cell power at full load, sign-off groups
     - at most 29.6 mW
     - 27.57 mW
     - 27.50 mW
   * - Block power at full load, SRAM estimates included
     - at most 76.0 mW
     - 73.64 mW
     - 74.79 mW
   * - Idle block power with the SRAM views
     - at most 4.0 mW
     - 2.732 mW
     - 2.495 mW
   * - Idle power
     - at most 12% of full load
     - 6.12% of 27.785 mW
     - 5.29% of 27.642 mW
   * - Half-load power, M = 4
     - at most 60% of full load
     - 56.15%
     - 56.25%
   * - Energy per MAC, with the SRAM views and in standard cells
     - none
     - 1.216 pJ, 0.653 pJ
     - 1.213 pJ, 0.649 pJ
   * - Static IR drop, typical corner, fed over the M9 pins
     - 3% per rail
     - 2.22% VDD, 1.86% VSS
     - 2.21% VDD, 2.07% VSS
   * - Placed cells
     - about 50,000
     - A0's 51,970, 56 of its 581 spares joined
     - B0's 50,349, 60 of its 581 spares joined
   * - SLVT share
     - at most 35% of cells
     - 10.6%
     - 9.1%
   * - Worst setup slack from ``rst_n`` into a clock gate, slow corner
     - slack >= 0
     - +49.0 ps
     - +92.3 ps
   * - Masks changed against the base level
     - A1 M2 to M7 and V1 to V6, B1 M2 to M5 and V1 to V4
     - M2 to M7 and V1 to V6 (twelve); base layers, M1, V7, V8, M8 and M9 unchanged
     - M2 to M5 and V1 to V4 (eight); base layers, M1, V5 to V8 and M6 to M9 unchanged
   * - Nets touched, new wiring
     - none
     - 117 (44 new), 1,074.4 um on M2 to M7
     - 134 (47 new), 934.3 um on M2 to M5
   * - Metal inside the clock rule's spacing
     - none (B1)
     - none (0 places)
     - none (0 places)
   * - Frozen check against the base level's final layout
     - pass
     - 10 of 10 items, no cell added, removed, moved or resized
     - 14 of 14 items, no cell added, removed, moved or resized
   * - DRC and LVS
     - no error class beyond a stock block's
     - none beyond stock rules; LVS passes
     - none beyond stock rules; LVS passes

Known limits of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A1's and B1's netlist patches read release 1.7's A0 and B0. A new netlist of either base level
  needs them derived again.
* The route's own check leaves out markers between held wires with no new wiring within 0.1 um,
  two on A1, which the check of the spliced layout reads with none left.
* B1's hold at the fast corner is +6.16 ps against the 6 ps goal, on ``fill_b_word[18]`` from
  ``fill_data[82]``.
* The project's own equivalence job was not run on A1's and B1's final netlists. Both rest on
  sign-off's ``equiv`` and ``rtl`` checks.
* The sign-off drc check still names its windows by number only, and the coverage of the whole die
  stays open with the command (tool). The remaining limits of release 1.7 stand, but for DR-37.

Release 1.7
-----------

Release 1.7 mends three reset corner cases in the RTL of every level and lays every level out again
from its mended netlist, with the same outline, pins and macro places. After the first clk edge
that samples ``rst_n`` low, ``fill_ready`` and ``res_valid`` are now 0 whatever the clock-gate
enable registers powered up to; a ``DESC`` write whose wait state ends at an ``hclk`` edge that
samples ``hresetn`` low is no longer queued; and the assertion ``acknowledge_after_clear`` no
longer fails on legal one-cycle core resets. A1 and B1 are laid out from their own netlists in A0's
and B0's floorplans, so they no longer share their base levels' base layers.

Contents of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

* Every clock gate's enable ORed with ``~rst_n`` (``gate_open``), the ``hresetn`` term in
  ``desc_accept``, and the term ``$past(core_reset_n)`` in ``acknowledge_after_clear``, in the
  frozen sources and so in A1's and B1's patched copies, whose patches are written anew on them.
* The reset bench ``tests/resets/comal_reset_tb.sv`` with 23 runs: power-up from 16 random
  two-state starts and from forced enables, a ``DESC`` write that ends in a fabric reset with zero
  to three descriptors queued, and sweeps of one-cycle core resets across the end of fabric resets
  with the assertions on. ``make reset-check`` runs it on a level's RTL, in CI on every RTL and in
  every level's checks. The four-state reset run holds both ports at 0 from the first edge.
* The masks check fails on any metal or via layer outside a revision's allowance.
* Every level copies its pins from its committed view, release 1.0 and the dense level from their
  own, and placement puts each gate's enable register beside its gate through the OR in front of
  it. The speed grade extracts its routed wires as sign-off does, as A0 did. Global routing may pass
  one gcell over capacity on the dense level and the speed grade and four on A1.
* A1 and B1 laid out from their own netlists; their sign-off configurations hold no frozen table.
  The metal-only stages, both netlist patches and the masks check stay in the tree and run at
  commit d9229f1 on release 1.6's A0 and B0.
* The released netlists' hashes written anew, B1's added.
* The reason for cutting ``scan_en`` to ``hclk`` in the flow's constraints restated.
* The interface and integration notes on ``FLUSHING`` after a core reset, what a fabric reset
  removes and when, when a ``DESC`` write is queued and answered, withdrawing fill beats and
  stopping a clock; the specification's five-cycle margins at both clocks and the bound from the
  last fill beat to the last result beat; review rows DR-37 to DR-41 and DR-1; run record "Release
  1.7: reset corners mended on every level".

Figures of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Each figure comes from the level's ``--record`` run on its release 1.7 layout, and each run gave
SIGNOFF PASS. The release run of commit b8a8778 rebuilt every level to the same DEF and gave
SIGNOFF PASS on each with the release bars in 92 minutes (run record "Release 1.7 sign-off of the
eight levels from a clean checkout"). The skew is the skew check's at the slow corner,
with sign-off's over the registers in brackets, and the last row is read with OpenSTA on the final
netlist with the slow SPEF and the 5% derate (review row DR-38).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``comal_mxu``
     - ``comal_mxu_dense``
     - ``comal_mxu_lp``
     - ``comal_mxu_1100``
     - ``comal_mxu_a0``
     - ``comal_mxu_a1``
     - ``comal_mxu_b0``
     - ``comal_mxu_b1``
   * - Core clock ``clk``, setup, SS 0.63 V 100 C
     - 1.111 ns (0.909 ns from the speed grade on), slack >= 0
     - +147.7 ps ``func``, +5,549.1 ps ``shift``
     - +144.9 ps ``func``, +5,521.7 ps ``shift``
     - +31.3 ps ``func``, +5,363.4 ps ``shift``
     - +46.7 ps ``func``, +5,582.7 ps ``shift``
     - +45.2 ps ``func``, +5,553.9 ps ``shift``
     - +42.3 ps ``func``, +5,588.4 ps ``shift``
     - +28.9 ps ``func``, +5,565.7 ps ``shift``
     - +49.7 ps ``func``, +5,610.6 ps ``shift``
   * - Fabric clock ``hclk``, setup
     - 2.0 ns, slack >= 0
     - +561.5 ps ``func``
     - +521.7 ps ``func``
     - +363.4 ps ``func``
     - +582.7 ps ``func``
     - +553.9 ps ``func``
     - +588.4 ps ``func``
     - +565.7 ps ``func``
     - +610.6 ps ``func``
   * - Crossings between the clocks
     - at most 1 ns (0.909 ns at 909 ps)
     - +349.9 ps against the bound
     - +600.2 ps against the bound
     - +578.2 ps against the bound
     - +497.0 ps against the bound
     - +482.6 ps against the bound
     - +489.6 ps against the bound
     - +509.4 ps against the bound
     - +506.6 ps against the bound
   * - Hold, fast corner, both modes
     - slack >= 0 (at least 6 ps for A0 to B1)
     - ``clk`` +8.7 ps, ``hclk`` +10.7 ps
     - ``clk`` +7.0 ps, ``hclk`` +10.4 ps (``shift`` ``clk`` +7.0, ``hclk`` +8.1)
     - ``clk`` +6.6 ps, ``hclk`` +6.7 ps
     - ``clk`` +1.8 ps, ``hclk`` +9.0 ps
     - ``clk`` +6.5 ps, ``hclk`` +10.4 ps (``shift`` ``clk`` +6.6, ``hclk`` +8.6)
     - ``clk`` +9.0 ps, ``hclk`` +9.5 ps
     - ``clk`` +6.4 ps, ``hclk`` +8.3 ps (``shift`` ``clk`` +6.4, ``hclk`` +6.6)
     - ``clk`` +6.2 ps, ``hclk`` +7.4 ps (``shift`` ``clk`` +7.0, ``hclk`` +7.3)
   * - Core-domain clock skew, with the SRAM pins
     - 80 ps
     - 25.6 ps slow (19.3 ps in sign-off)
     - 20.4 ps slow (20.2 ps in sign-off)
     - 58.8 ps slow (41.8 ps in sign-off)
     - 62.4 ps slow (40.7 ps in sign-off)
     - 58.6 ps slow (40.4 ps in sign-off)
     - 57.3 ps slow (40.1 ps in sign-off)
     - 61.3 ps slow (31.0 ps in sign-off)
     - 68.6 ps slow (37.0 ps in sign-off)
   * - Sustained MAC efficiency, M = 8, K = 1024
     - at least 95%
     - 96.76%
     - 96.76%
     - 96.76%
     - 96.76%
     - 96.76%
     - 96.76%
     - 96.76%
     - 96.76%
   * - Standard-cell power at full load, typical corner, sign-off groups
     - per level's limits
     - 25.34 mW
     - 25.31 mW
     - 22.25 mW
     - 26.79 mW
     - 27.57 mW
     - 27.52 mW
     - 27.49 mW
     - 27.02 mW
   * - Block power at full load, SRAM estimates included
     - per level's limits
     - 73.50 mW
     - 73.47 mW
     - 60.10 mW
     - 72.85 mW
     - 73.63 mW
     - 73.59 mW
     - 74.79 mW
     - 74.32 mW
   * - Idle block power with the SRAM views
     - at most 4.0 mW from the low-power level on
     - 
     - 
     - 2.142 mW
     - 2.295 mW
     - 2.727 mW
     - 2.642 mW
     - 2.492 mW
     - 2.548 mW
   * - Idle power
     - at most 12% of full load
     - 4.72% of 25.753 mW
     - 4.65% of 25.767 mW
     - 4.89% of 22.691 mW
     - 4.69% of 26.945 mW
     - 6.10% of 27.778 mW
     - 5.81% of 27.723 mW
     - 5.29% of 27.638 mW
     - 5.58% of 27.170 mW
   * - Half-load power, M = 4
     - at most 60% of full load
     - 55.96%
     - 55.53%
     - 56.02%
     - 55.45%
     - 56.14%
     - 56.54%
     - 56.25%
     - 55.78%
   * - Energy per MAC at full load, with the SRAM views and in standard cells
     - none
     - 1.604 pJ, 0.739 pJ
     - 1.604 pJ, 0.740 pJ
     - 1.220 pJ, 0.651 pJ
     - 1.196 pJ, 0.633 pJ
     - 1.216 pJ, 0.652 pJ
     - 1.214 pJ, 0.651 pJ
     - 1.212 pJ, 0.649 pJ
     - 1.201 pJ, 0.638 pJ
   * - Static IR drop, typical corner, fed over the M9 pins
     - 3% per rail
     - 2.10% VDD, 1.98% VSS
     - 2.44% VDD, 2.04% VSS
     - 1.82% VDD, 1.53% VSS
     - 2.22% VDD, 1.86% VSS
     - 2.22% VDD, 1.86% VSS
     - 2.22% VDD, 1.86% VSS
     - 2.21% VDD, 2.07% VSS
     - 2.21% VDD, 2.07% VSS
   * - Placed cells, cell area
     - about 50,000
     - 53,396, cell area 7,540.4 um2
     - 53,167, cell area 7,521.2 um2
     - 51,329, cell area 7,359.6 um2
     - 50,449, cell area 7,233.6 um2
     - 51,970, cell area 7,408.9 um2
     - 52,812, cell area 7,477.7 um2
     - 50,349, cell area 7,296.9 um2
     - 51,171, cell area 7,319.5 um2
   * - Utilization after the ECO stage
     - none
     - 60.6%
     - 72.8%
     - 71.8%
     - 71.0%
     - 72.1%
     - 72.5%
     - 72.2%
     - 72.4%
   * - SLVT share
     - at most 35% of cells
     - 0.8%
     - 0.7%
     - 4.1%
     - 11.2%
     - 10.6%
     - 11.3%
     - 9.1%
     - 10.7%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 93.3% / 90.0%
     - 93.3% / 90.0%
     - 96.7% / 90.0%
   * - DRC markers
     - no error class beyond a stock block's
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
     - 0 beyond stock rules
   * - Worst setup slack from ``rst_n`` into a clock gate, slow corner
     - slack >= 0
     - +176.0 ps
     - +183.6 ps
     - +137.7 ps
     - +72.7 ps
     - +49.0 ps
     - +63.1 ps
     - +92.3 ps
     - +94.5 ps

Known limits of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A1 and B1 no longer shared their base levels' base layers (review row DR-37), which release 1.8
  mends.
* The reset bench's check of the write pointer reads a register inside the design, and the bench
  runs in the project's simulator alone, whose two-state start is a trial feature.
* The worst setup path from ``rst_n`` into a clock gate keeps +49.0 ps on A0, the least of the
  levels, since a gate's clock arrives ahead of the registers (review row DR-38).
* B0's setup slack fell to +28.9 ps and its block power rose to 74.79 mW against the 76.0 mW limit.
* B1's hold at the fast corner is +6.16 ps against the 6 ps goal, on ``write_sum`` into the
  south-east register file's data pins.
* The speed grade's hold at the fast corner is +1.8 ps, as in release 1.3.
* The remaining limits of release 1.6 stand, but for B1's frozen check, its masks and its
  equivalence run and A1's places inside the clock rule's spacing, which belong to the metal-only
  changes and stay with release 1.6.

Release 1.6
-----------

Release 1.6 adds ``comal_mxu_b1``, a metal-only revision of B0 that adds the two directed
roundings. A register ``DIRECTED`` at 0x01C holds ``ENABLE`` (bit 0) and ``UP`` (bit 1). With
``ENABLE`` set, the tiles queued after it round their FP32 results toward plus infinity if ``UP``
is 1 and toward minus infinity if it is 0, and with ``ENABLE`` clear they round as ``MODE.ROUND``
selects, as on B0. B1 is made from B0's final routed database with 58 of its spare cells, and it
changes the masks of M2 to M5 and V1 to V4 alone, eight, against A1's twelve. B0 and the six earlier levels stay as
released.

Contents of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

* B1's change as a patch, ``eco/comal_mxu_b1.patch``, which make applies on top of A1's patch to
  a copy in ``build/comal_mxu_b1/source`` (``make b1-source``), with the reference model's directed
  roundings, cases and the rounding bench's directed runs. B1's design file
  ``designs/comal_mxu_b1.json``, its locked limits, and its sign-off configuration with the
  frozen layers and a crossing entry that names the spare flops of the second mode bit.
* B1's netlist patch ``eco/comal_mxu_b1.tcl`` on B0's routed database, which stops unless each net
  that it reads is driven as in B0's released netlist, and the list of the masks that B1 changes
  against B0's GDS (``make LEVEL=comal_mxu_b1 changed-masks``).
* ``scripts/clock_rule_spacing.py``, which lists each place on a DEF where another net's wire, via
  or patch stands nearer a clock net's rule wire than the rule's spacing, pin tapers excepted. It
  finds all 20 of A1's places on A1's DEF, its bad input, and none on A0's or B0's, and A1's run
  record now gives its output. ``make clock-spacing`` runs it, and it belongs to B1's checks.
* A trial of the ECO stage's putting back, ``make LEVEL=comal_mxu_b0 eco-put-back-trial``, which
  runs the stage on a copy of B0's routed block with an insertion that leaves a load on its old
  net. It took out 1,688 of 3,099 hold buffers and stopped with "eco: the buffer put back for
  hold2797 drives none of its loads", as it must. B0's layout is unchanged.
* ``scripts/path_classes.tcl`` runs through in shift mode. It reports the SRAM input class as held
  off with the worst slack that it saw, and still fails where an enable is not held low. B0's run
  record now gives the cause, the clock gates' timing model.
* ``make signoff`` with eight levels, whose log ends with the SHA-256 of each level's final DEF,
  the netlist check with B0's netlist held to its hash (ecb72723…), and CI with B1's model tests,
  function checks, reset run, synthesis and the proof of its synthesized netlist.
* The specification's section "Revision B1", the interface's ``DIRECTED`` register,
  the integration notes' section "Revision B1", B1's run record and the review
  rows DR-32 to DR-36.

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's ``make signoff`` run on a clean checkout of commit 9352a69 rebuilt the eight levels
and gave SIGNOFF PASS on each with the release bars in 92 minutes (run record "Release 1.6
sign-off of the eight levels from a clean checkout"). B1's figures come from its ``--record`` run on
the same layout (DEF 8a733fa6), and B0's from release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu_b0``
     - ``comal_mxu_b1``
   * - Setup slack, ``clk``, slow corner, ``func``
     - +38.8 ps
     - +38.8 ps
   * - Hold slack, fast corner, both modes (at least 6 ps)
     - +6.1 ps (``shift`` +6.3 ps)
     - +6.0 ps (6.004, both modes)
   * - Crossings between the clocks, against the 909 ps bound
     - +510.8 ps
     - +510.6 ps
   * - Core-domain skew with the SRAM pins, slow corner
     - 60.7 ps
     - 60.7 ps
   * - Standard-cell power at full load, sign-off groups (at most 29.6 mW)
     - 26.60 mW
     - 26.61 mW
   * - Block power at full load (at most 76.0 mW)
     - 73.90 mW
     - 73.90 mW
   * - Idle, half load
     - 5.62%, 56.06%
     - 5.62%, 56.06%
   * - Static IR drop over the pins, VDD and VSS
     - 2.21%, 2.13%
     - 2.21%, 2.13%
   * - Spare cells, in use
     - 581 in 34 clusters
     - 58 of B0's 581 (13 flops, 45 gates) in 10 clusters
   * - Nets routed again, wiring of existing nets kept and removed
     -
     - 130 touched (60 with a branch, 11 pruned alone, 59 routed whole); 584.8 um kept, 106.1 um removed; 889.8 um new on M2 to M5
   * - Places inside the clock rule's spacing, router and spacing script
     -
     - none, none
   * - Masks changed against B0
     -
     - M2 to M5, V1 to V4

Known limits of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* B1's hold at the fast corner: +6.004 ps in sign-off against the 6 ps goal, at a scan input that
  the change did not touch.
* The project's own equivalence run of B1's final netlist against its RTL gives no answer, as on
  A1, while it proves B0's; B1 rests on sign-off's ``equiv`` and ``rtl`` and on the proof of its
  synthesized netlist.
* B1's frozen check leaves M1 out of its held layers, since the check reads the V1 vias with M1.
  ``make changed-masks`` listed M1 as unchanged, but until release 1.7 it could not fail on a
  changed metal or via layer.
* B1's directed increment from ``toward_zero`` to ``out_value[30]`` is the block's second worst
  setup path, +39.7 ps.
* The remaining limits of release 1.5 stand.

Release 1.5
-----------

Release 1.5 adds ``comal_mxu_b0``, the next full-mask revision of the production block. It has
A1's function, with the ``MODE`` register and round toward zero per tile, in A1's patched
sources, and its A banks are single-port 128x64 SRAMs under the define ``COMAL_A_BANK_128``: at
five columns a segment holds at most 128 k-steps, so the A banks never addressed the upper half of
a 256x64. Its die is derived again from its own synthesis at 65% starting utilization, 153.846 x
102.600 um, 7.0% smaller than A0's, which saves 4.88 mm2 over the production die's 4,096
instances. It carries A0's spare plan and holds at least 6 ps of hold at 909 ps. The six released
levels stay as released: make builds them to their DEFs, their views are unchanged, and their
netlists and A1's patched copy's netlist equal their hashes.

Contents of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

* The wrapper ``rtl/comal_sram_sp128x64.sv``: the kit's ``fakeram7_128x64`` behind the low-power
  level's clock gate and the ``scan_mode`` hold, an assertion that the dropped address bit is 0
  on every enabled cycle, and an elaboration error where a segment needs 256 words (four columns or
  fewer). The feeder picks it under ``COMAL_A_BANK_128``, and ``sim/fakeram7_128x64.sv`` is its
  simulation model.
* B0's design file ``designs/comal_mxu_b0.json``, its locked limits, its sign-off configuration
  with the rounding-mode bench, and its own constraints in both modes, which give
  ``fakeram7_128x64`` the SRAM derate (``sdc/comal_mxu_b0*.sdc``).
* B0's settings ``flow/comal_mxu_b0/config.tcl`` and the layout scripts' settings behind them:
  the A banks in their columns without facing each other, pins in the dense level's order on each
  edge scaled to the shorter spans, the PE rows and the east units fenced at one density, and
  routability-driven placement. The floorplan check holds the A banks apart and each edge's pin
  order.
* An ECO stage that, where the settings ask (``eco_hold_restore``), takes out hold buffers down
  to its floor and puts back only those on paths that the removal left under it, before any new
  repair. B0 uses it, and 91 of its 1,426 hold buffers (6.4%) are not needed for 6 ps of hold.
* B0's text views in ``views/`` and ``doc/floorplan_b0.png``.
* ``make signoff`` with seven levels, and CI with B0's function checks, synthesis, placement, scan
  shift, equivalence proof and early run in place of A0's placement steps, which move to the
  release run.
* The specification's section "Base revision B0", the interface's register map for B0, the
  integration notes' section "Base revision B0", the run record "Base revision B0: layout of
  comal_mxu_b0", the B0 runs of the bump probe, and the review rows DR-27 to DR-31.
* A1's run record now lists the 20 places where the router warns of metal inside a clock trunk's
  non-default spacing after the splice, with no change to A1's layout.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's ``make signoff`` run on a clean checkout of commit 79b76e0 rebuilt the seven
levels, each with its committed views equal to those rebuilt and A0 to its released DEF
53e1ff96…, and gave SIGNOFF PASS on each with the release bars in 88 minutes (run record
"Release 1.5 sign-off of the seven levels from a clean checkout"). B0's figures come from that
run and the project's own checks in it, and A0's from release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu_a0``
     - ``comal_mxu_b0``
   * - Die
     - 159.570 x 106.380 um, 16,975 um2
     - 153.846 x 102.600 um, 15,785 um2 (at most 16,000)
   * - Utilization at the floorplan, after the ECO stage
     - 65.0%, 72.4%
     - 65.0%, 72.0%
   * - Setup slack, ``clk``, slow corner, ``func``
     - +45.3 ps
     - +38.8 ps
   * - Hold slack, fast corner, both modes (at least 6 ps)
     - +8.8 ps
     - +6.1 ps (``shift`` +6.3 ps)
   * - Core-domain skew with the SRAM pins, slow corner
     - 61.6 ps
     - 60.7 ps
   * - Standard-cell power at full load, sign-off groups (at most 29.6 mW)
     - 27.23 mW
     - 26.60 mW
   * - Block power at full load (at most 76.0 mW)
     - 73.30 mW, A banks at 2.45 mW each
     - 73.90 mW, A banks at 3.06 mW each
   * - Idle, half load
     - 5.81%, 56.98%
     - 5.62%, 56.06%
   * - Idle block power with the SRAM views (at most 4.0 mW)
     - 2.62 mW
     - 2.53 mW
   * - Energy per MAC, with the SRAM views and in standard cells
     - 1.207 pJ, 0.643 pJ
     - 1.192 pJ, 0.629 pJ
   * - Static IR drop over the pins, VDD and VSS
     - 2.22%, 1.86%
     - 2.21%, 2.13%
   * - Bump feed that the level needs
     - a column on every M9 pair, 2.73%
     - a column on every M9 pair, 2.74%
   * - SLVT share
     - 11.1%
     - 11.6%
   * - Spare cells
     - 581 in 34 clusters
     - 581 in 34 clusters
   * - Hold buffers, not needed for 6 ps at the final extraction (at most 10%)
     - 3,398, 727 (21.4%)
     - 1,426, 91 (6.4%)

B0 meets 96.76% sustained MAC efficiency, routes its signals on M2 to M7 with no router
violation, shows no DRC class beyond a stock block's, and LVS passes. The locked testbench and
the rounding-mode bench pass on its RTL and netlists, its coverage is 100% of lines and
branches, and its mutants are caught 30 of 30 and 18 of 20 in control logic, with A1's two
survivors.

Known limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* B0's hold at the fast corner is met with 0.1 ps over the 6 ps goal in sign-off (+6.1 ps), 0.4 ps
  under the ECO stage's own reading on the same extraction.
* B0 does not fit A0's or A1's footprint, and its pins stand at new places along the same edges
  in the same order. Fed from bumps, it needs a column on every M9 pair (2.74% on VDD).
* A1 (unchanged): after the splice, the router warns of metal inside the clock tree's non-default
  spacing at 20 places, and a reading of the spliced DEF found 19 of them, 17 at the layers'
  minimum spacing, between clock wires and touched nets. Sign-off holds such nets to the LEF's
  spacing and analyzes no coupling onto the clock, so the crosstalk that these places add was not
  analyzed. It stays an open weakness of A1.
* The remaining limits of release 1.4 stand.

Release 1.4
-----------

Release 1.4 adds two mask revisions of the speed grade for the production die, whose base layers
are ordered before its metal layers. ``comal_mxu_a0``, the base revision, is the speed grade's
netlist byte for byte with 581 spare cells added after global placement, in the same die with the
same pins, macro places, row bands, clocks, modes and constraints at 909 ps, and it holds at least
6 ps of hold at the fast corner in both modes. ``comal_mxu_a1`` is a metal-only revision of A0
that adds a rounding mode chosen per tile: a register ``MODE`` at 0x018 whose bit ``ROUND`` makes
the tiles queued after it round their FP32 results toward zero. Its base layers equal A0's, and it
changes the masks of M2 to M7 and V1 to V6 alone. The four released levels stay as released: make
builds them to their DEFs, their views are unchanged and their netlists equal their hashes, which
now include the speed grade's.

Contents of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

* A0's design file ``designs/comal_mxu_a0.json``, settings ``flow/comal_mxu_a0/config.tcl`` and
  sign-off configuration, and the spare-cell plan in ``flow/lib/spares.tcl``: a grid of 24
  clusters and ten clusters at the control units' registers, each of AO22, NAND2, NOR2, INV, BUF,
  XOR2, AOI22 and OAI22 gates tied low and kept from repair, with 64 scan flops on the chains of
  their clocks.
* The extraction of routed wires as sign-off extracts it, for the levels that ask
  (``timing_as_signoff``), which closes the 10 ps by which the layout read the speed grade's worst
  setup path below sign-off; and an ECO stage that repairs hold to a floor from the settings and
  repairs again what taking out hold buffers leaves under it.
* A1's change as a patch on the frozen sources, ``eco/comal_mxu_a1.patch``, which make applies to
  a copy in ``build/comal_mxu_a1/source``, with the reference model's rounding mode and the
  rounding-mode bench; A1's netlist patch ``eco/comal_mxu_a1.tcl`` on A0's routed database; the
  route of the touched nets alone in a scratch session and the splice of their wiring
  (``flow/comal_mxu/metal_*.tcl``, ``scripts/splice_def.py``); and the list of changed masks
  (``make LEVEL=comal_mxu_a1 changed-masks``).
* Both levels' text views in ``views/``, and ``doc/floorplan_a0.png`` and ``doc/floorplan_a1.png``.
* The drain's increment stage as a path class of its own, and the SRAM input class reported as
  held off in shift mode (``scripts/path_classes.tcl``).
* ``make signoff`` with six levels, and CI with A0's placement, scan shift, equivalence and early
  run in place of the speed grade's, and A1's function checks and synthesis.
* The specification's section "Mask revisions", the interface's ``MODE`` register, the
  integration notes' section "Mask revisions", the run records "Mask revisions: layouts of
  comal_mxu_a0 and comal_mxu_a1" and "Setup gap between the layout's extraction and sign-off",
  and the review rows DR-23 to DR-26.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's ``make signoff`` run on a clean checkout of commit 5659233 rebuilt the six levels,
the four released ones to their released DEFs and the revisions to their DEFs (A0 53e1ff96…, the
layout of commit 6f25485; A1 89bdeff2…, the layout of commit 4d07f9b), and gave SIGNOFF PASS on
each with the release bars in 126 minutes (run record "Release 1.4 sign-off of the six levels from
a clean checkout"). The figures come from that run and from the project's own checks in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu_1100``
     - ``comal_mxu_a0``
     - ``comal_mxu_a1``
   * - Verdict of the run
     - SIGNOFF PASS (release 1.3 and 1.4 runs)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, ``clk``, slow corner, ``func``
     - +46.3 ps
     - +45.3 ps
     - +45.3 ps
   * - Hold slack, fast corner, both modes (goal at least 6 ps for the revisions)
     - +1.8 ps
     - +8.8 ps
     - +9.0 ps
   * - Core-domain skew with the SRAM pins, slow corner
     - 69.2 ps
     - 61.6 ps
     - 61.6 ps
   * - Standard-cell power at full load, sign-off groups (at most 29.6 mW)
     - 26.50 mW
     - 27.23 mW
     - 27.23 mW
   * - Block power at full load (at most 76.0 mW)
     - 72.57 mW
     - 73.30 mW
     - 73.30 mW
   * - Idle, half load
     - 4.49%, 56.06%
     - 5.81%, 56.98%
     - 5.83%, 56.99%
   * - Idle block power with the SRAM views (at most 4.0 mW)
     - 2.24 mW
     - 2.62 mW
     - 2.63 mW
   * - Static IR drop over the pins, VDD and VSS
     - 2.22%, 1.85%
     - 2.22%, 1.86%
     - 2.22%, 1.86%
   * - Spare cells, in use
     - none
     - 581 in 34 clusters, none in use
     - 581, 56 in use
   * - Hold buffers, not needed at the final extraction
     - 1,425, 13
     - 3,398, 74
     - A0's
   * - Masks changed against A0
     - 
     - 
     - M2 to M7, V1 to V6

Both revisions meet 96.76% sustained MAC efficiency, keep their SLVT share at 11.1%, route their
signals on M2 to M7 with no router violation, and show no DRC class beyond a stock block's, and
LVS passes. A1's frozen check found 0 cells added, removed, resized or moved and counted 117 nets
routed again, the patch's touched nets, and no change in its base layers, clock tree, ports, pins,
pin order, outline, V7, M8, V8 or M9. A1's spare flops store each new register as synthesis does,
with its inverse at QN, so that both equivalence checks pair them with their registers.

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The project's own equivalence run of A1's final netlist against its RTL gives no answer, while
  the same run proves A0's final netlist. A1 rests on sign-off's ``equiv`` and ``rtl`` checks and
  on the proof of its synthesized netlist, which CI runs.
* The mask revisions need the speed grade's bump feed, a column on every M9 pair, which gives A0
  2.73% on VDD and 2.52% on VSS at the SRAM power that sign-off counts.
* A0 draws 0.38 mW more idle and 0.73 mW more at full load than the speed grade, above the plan's
  0.1 to 0.3 mW for the spares. Idle, most of it is the clock branches of the 46 core-clock spare
  flops, and at full load the hold buffers of the 6 ps goal add to it.
* A1 costs twelve masks, M2 to M7 and V1 to V6. The touched nets are routed under the clock
  trunk's double spacing and climb to M7, and a touched existing net's old wiring comes off
  whichever layers it used.
* The remaining limits of release 1.3 stand: the DRC windows that sign-off samples (tool), no
  SRAM layouts in the GDS, two control mutants on each level, and release 1.0's views without
  wires.

Release 1.3
-----------

Release 1.3 adds the speed grade, ``comal_mxu_1100``, the production block at a core clock of
909 ps (1.1 GHz) at the same slow corner, uncertainties and derates. It is the low-power level's
RTL, with ``COMAL_LOW_POWER`` defined and no further change, synthesized at 909 ps and laid out in
the same die with the same pins and macro places, so a chip can take any of the three production
layouts in one place. Releases 1.0, 1.1 and 1.2 (``comal_mxu``, ``comal_mxu_dense`` and
``comal_mxu_lp``) stay as released: make still builds their layouts to the same DEFs, their
committed views are unchanged, and synthesis gives their netlists byte for byte.

Contents of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

* The design file ``designs/comal_mxu_1100.json`` (clk at 0.909 ns, ``COMAL_LOW_POWER``), the
  functional constraints ``sdc/comal_mxu_1100_func.sdc`` with the crossings bounded to 909 ps and
  the reset and core scan ports at half the period, and the sign-off configuration
  ``signoff/comal_mxu_1100.toml`` with the level's limits.
* The level's settings in ``flow/comal_mxu_1100/config.tcl``: each PE row fenced in its own band,
  no power recovery, hold repaired at global routing with a 5 ps margin, no global-routing
  overflow allowed, and the ECO stage's step that takes out hold buffers that the final
  extraction shows unneeded.
* The level's text views in ``views/`` (``comal_mxu_1100.lef``, a Liberty view per corner and an
  SDC per mode), with pins equal to the dense and low-power levels'.
* ``scripts/path_classes.tcl``, the worst setup slack of each path class on a saved layout,
  ``scripts/hold_gap.py``, which compares each endpoint's hold slack at global routing with the
  final extraction's, and the setup slack through each hold buffer in
  ``scripts/hold_buffers.tcl``.
* ``make signoff`` with the fourth level, and CI with the level's function checks, placement,
  scan shift, equivalence and early run, while the released levels keep their function checks
  and a check of their netlists' hashes (``make netlist-check``).
* The specification's section "Speed grade", the level's integration notes, the run record
  "Speed grade: layouts of comal_mxu_1100" and the review rows DR-19 to DR-22.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The speed grade's figures come from its sign-off run with ``--record`` on the layout of DEF
304e124a (commit 77aec55), which ended SIGNOFF PASS with 29 checks, and from the project's own
checks on the same layout (run record "Speed grade: layouts of comal_mxu_1100").
``make signoff`` on a clean checkout of commit c4b0e9c then built all four levels and ended
SIGNOFF PASS on each with the release bars, in 93 minutes. It gave the speed grade's figures again
exactly, and rebuilt the three released levels to their released DEFs and views (run record
"Release 1.3 sign-off of the four levels from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu_lp``, 1,111 ps
     - ``comal_mxu_1100``, 909 ps
   * - Setup slack, ``clk``, slow corner, ``func``
     - +37.0 ps
     - +46.3 ps
   * - Hold slack, fast corner, both modes
     - +7.1 ps
     - +1.8 ps
   * - Core-domain skew, slow corner, with the SRAM pins
     - 52.5 ps
     - 69.2 ps
   * - Standard-cell power at full load, sign-off groups (goal at the speed grade 29.6 mW)
     - 22.00 mW
     - 26.50 mW
   * - Block power at full load as sign-off counts it (goal at the speed grade 76.0 mW)
     - 59.85 mW
     - 72.57 mW
   * - Idle block power with the SRAM views (limit 4.0 mW)
     - 2.08 mW
     - 2.24 mW
   * - Idle and half-load ratios, typical corner
     - 4.66% and 56.08% of 22.485 mW
     - 4.49% and 56.06% of 26.900 mW
   * - Energy per MAC at full load, with the SRAM views and in standard cells
     - 1.214 pJ, 0.645 pJ
     - 1.195 pJ, 0.632 pJ
   * - Hold buffers, and those not needed at the final extraction
     - 3,523, 1,073
     - 1,425, 13
   * - Placed cells, SLVT share
     - 51,138, 3.5%
     - 50,259, 9.4%
   * - Static IR drop, fed over the M9 pins
     - 1.82% VDD, 1.52% VSS
     - 2.22% VDD, 1.85% VSS
   * - DRC, LVS, router
     - nothing beyond a stock block's rules, LVS passes, 0 router violations
     - nothing beyond a stock block's rules, LVS passes, 0 router violations

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of the low-power level hold for the speed grade, except those on hold buffers,
setup slack and the bump feed, which are given here. In addition:

* Hold at the fast corner is met with 1.8 ps in sign-off, the least of the four levels. The
  views read 3.9 ps. A chip that times the block flat should expect a few picoseconds less
  inside it than the block alone shows.
* The layout's own extraction, which the routing and ECO stages time and which writes the
  hand-off SPEF, reads the worst setup path about 10 ps worse than sign-off (+35.9 and +36.1 ps
  against +46.3 ps). The cause was not traced.
* Fed from eight bumps per rail about 52 um apart, the drop is 4.20% on VDD and 3.35% on VSS
  with the SRAM power that sign-off counts (2.30% and 1.72% at the specification's SRAM power
  alone). A bump column on every M9 pair gives 2.73% and 2.51%, with 0.27 points of margin, and
  a feed along the pins 2.22% and 1.85%.
* The saving that power recovery would give was not measured, since the level leaves it out.
* ``COMAL_SPEED`` is not defined anywhere: no timing report of the level called for the RTL
  changes that the plan allowed under it.

Release 1.2
-----------

Release 1.2 adds the low-power level, ``comal_mxu_lp``, a revision of the production block that
draws less power at the same function and targets. It is the frozen RTL with
``COMAL_LOW_POWER`` defined, laid out in the dense level's outline with its pins, macro places,
clocks, modes, constraints and limits, and two power goals added at full load. Release 1.0
(``comal_mxu``) and release 1.1's dense level (``comal_mxu_dense``) stay as released: make still
builds their layouts to the same DEF and their committed views unchanged.

Contents of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

* The power changes in the RTL under ``COMAL_LOW_POWER``: a clock gate at each of the 12 SRAM
  clock pins, enabled by the registered enable that the pin samples, and 98 gates on the PE
  shadow registers, the RMW row-buffer entries and the RMW completion counts, each enabled by
  its load or the registered reset. The design file ``designs/comal_mxu_lp.json`` sets the
  define, and the level is synthesized into its own folder.
* The level's settings in ``flow/comal_mxu_lp/config.tcl``: pins where the dense level's view
  has them, SRAM clock pins clocked 17 to 35 ps ahead of the registers through a buffer beside
  each macro, bank gates' subtrees built before their groups', leaves at a 45 ps slew,
  power recovery after setup repair, and hold repaired first at global routing.
* The level's text views in ``views/`` (``comal_mxu_lp.lef``, a Liberty view per corner and an
  SDC per mode) and its sign-off configuration ``signoff/comal_mxu_lp.toml``.
* The power check's energy per MAC, its SRAM and standard-cell power of each workload, and the
  low-power level's limit of 4.0 mW on idle block power. The hold-buffer breakdown
  ``scripts/hold_buffers.tcl``.
* ``make signoff`` with the third level, whose sign-off runs after the frozen levels', and CI
  with the level's function checks, synthesis, placement, scan shift, equivalence and early run.
* The specification's section "Low-power level", the level's gates in the microarchitecture,
  its integration notes, the run record "Low-power level: layouts of comal_mxu_lp" and the review
  rows DR-15 to DR-18.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The low-power level's figures come from its sign-off run with ``--record`` on the layout of
commit a3754e9, which ended SIGNOFF PASS with 29 checks, and from the project's own checks on the
same layout (run record "Low-power level: layouts of comal_mxu_lp"). ``make signoff`` on a clean
checkout of commit b355dd9 then built all three levels and ended SIGNOFF PASS on each with the
release bars, in 86 minutes. It gave the low-power level's figures again exactly, and rebuilt the
frozen levels to their released DEFs and views (run record "Release 1.2 sign-off of the three
levels from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu_dense``
     - ``comal_mxu_lp``
   * - Standard-cell power at full load, sign-off groups (goal at most 22.9 mW)
     - 25.32 mW
     - 22.00 mW
   * - Block power at full load as sign-off counts it (goal at most 63.0 mW)
     - 73.48 mW
     - 59.85 mW
   * - SRAM views at full load and at idle, power check
     - 30.12 and 30.09 mW
     - 19.81 and 1.03 mW
   * - Idle block power with the SRAM views (limit 4.0 mW)
     - 31.35 mW
     - 2.08 mW
   * - Idle and half-load ratios, typical corner
     - 4.91% and 55.76% of 25.810 mW
     - 4.66% and 56.08% of 22.485 mW
   * - Energy per MAC at full load, with the SRAM views
     - 1.606 pJ
     - 1.214 pJ
   * - Setup slack, ``clk``, slow corner, ``func``
     - +141.5 ps
     - +37.0 ps
   * - Hold slack, fast corner, both modes
     - +4.0 ps
     - +7.1 ps
   * - Core-domain skew, slow corner, with the SRAM pins
     - 21.4 ps
     - 52.5 ps
   * - Hold buffers
     - 3,472
     - 3,523
   * - Static IR drop, fed over the M9 pins
     - 2.44% VDD, 2.04% VSS
     - 1.82% VDD, 1.52% VSS
   * - Placed cells, SLVT share
     - 53,090, 2.8%
     - 51,138, 3.5%
   * - DRC, LVS, router
     - nothing beyond a stock block's rules, LVS passes, 0 router violations
     - nothing beyond a stock block's rules, LVS passes, 0 router violations

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of the dense level below hold for the low-power level too, except the bump feed
and the hold margin, which are given here. In addition:

* The SRAM part of the saving, 10.3 mW at full load and 29.1 mW at idle, rests on the kit's SRAM
  views, which charge every clock edge whatever the enables. A compiled SRAM that gates its own
  clock behind its enables would show much less of it. The standard-cell saving alone is 3.3 mW
  in the sign-off power check's groups.
* The hold buffers were not cut. The SRAM inputs' buffers fell from 1,574 to 604, but the bank
  gates spread the register skew from about 20 ps to 35 to 52 ps, and scan and register paths
  took as many more (3,523 against 3,472).
* The setup slack is 37.0 ps, since the power recovery gave the rest for smaller cells.
* Fed from eight bumps per rail about 52 um apart, the drop is 3.45% on VDD with the SRAM power
  that sign-off counts (1.73% at the specification's SRAM power alone). A bump column on every M9
  pair gives 2.24%, and a feed along the pins 1.82%.
* The four-state reset run does not cover review row DR-15, since its clock-gate model turns an
  unknown enable into edges. The gate-level runs from all ones cover it.
* Control mutant 109 (the trailing BUSY cycles of the sequencer) survives on the low-power level's
  draw, and the testbench is locked (runs/mutants.rst).
* The skew check's table of groups names the two clock pins of a 128x64 SRAM under one of their
  two gates. The skew figure itself counts each pin.

Release 1.1
-----------

Release 1.1 adds the dense level, ``comal_mxu_dense``, the Comal-MXU hard macro for the
production die, which will carry 4,096 instances. It lays out the netlist of release 1.0 in a
die of 159.570 x 106.380 um (16,975 um2), 16% smaller, at 65% starting utilization. The RTL,
ports, constraints, modes and limits are release 1.0's. Release 1.0, ``comal_mxu``, stays as
released at commit 5ba4fb5, and make still builds its layout and its views unchanged.

Contents of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

* The dense level's settings in ``flow/comal_mxu_dense/config.tcl``, which read release 1.0's
  and change the outline, the M9 pitch, the placement density, the fences of the PE rows, the
  fabric clock's insertion delay and the views. ``LEVEL=comal_mxu_dense`` on the make command
  line builds it from the same synthesized netlist.
* Fences that hold PE rows 0 to 3 above the middle of the array and rows 4 to 7 below it during
  global placement, and a floorplan check with each level's targets, which holds every register
  of each row to its half.
* The fabric clock's tree built to the core clock's mean insertion delay, so that shift-mode
  hold between the clocks is met in the tree and the ECO stage has nothing to repair.
* The dense level's text views in ``views/`` (``comal_mxu_dense.lef``, a Liberty view per
  corner and an SDC per mode), timed with the extracted wires, and its sign-off configuration
  ``signoff/comal_mxu_dense.toml`` with the locked limits.
* ``make signoff``, which builds both levels side by side and runs the sign-off command on each
  with the release bars, and CI, which places the dense level and runs its early check.
* The integration notes for both levels, the bump-feed IR probe (``scripts/ir_probe.py``), the
  power of each corner (``make corner-power``), and the review rows DR-11 to DR-14 and RR-1 to
  RR-8.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``make signoff`` on a clean checkout of commit ca7442b, which built both
levels and ran the sign-off command on each with the release bars. Both ended SIGNOFF PASS, and
the project's own checks passed on both in the same run (run record "Release 1.1 sign-off of
both levels from a clean checkout", which also compares the two levels in full).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comal_mxu`` (release 1.0)
     - ``comal_mxu_dense``
   * - Die
     - 174.528 x 116.370 um, 20,310 um2
     - 159.570 x 106.380 um, 16,975 um2
   * - Setup slack, ``clk`` and ``hclk``, slow corner, ``func``
     - +122.2 ps and +583.7 ps
     - +141.5 ps and +583.6 ps
   * - Hold slack, fast corner, both modes
     - +8.3 ps
     - +4.0 ps
   * - Core-domain skew, slow corner
     - 23.2 ps
     - 21.4 ps
   * - Sustained MAC efficiency
     - 96.76%
     - 96.76%
   * - Idle and half-load power, typical corner
     - 4.46% and 55.74% of 25.609 mW
     - 4.91% and 55.76% of 25.810 mW
   * - Static IR drop, fed over the M9 pins
     - 2.10% VDD, 1.98% VSS
     - 2.44% VDD, 2.04% VSS
   * - Placed cells, SLVT share
     - 52,924, 0.9%
     - 53,090, 2.8%
   * - DRC, LVS, router
     - nothing beyond a stock block's rules, LVS passes, 0 router violations
     - nothing beyond a stock block's rules, LVS passes, 0 router violations

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of release 1.0 below hold for the dense level too, except for the placement
order of the PE rows, which its fences settle, and the Liberty views, which it writes with the
wires. In addition:

* Fed from bumps, the dense level needs a bump on every M9 strap at least every 58.2 um along
  it, which gives 2.99% on VDD with the SRAM power that sign-off counts. Eight bumps per rail
  about 52 um apart give 4.58% with that power and 1.86% with the specification's SRAM power
  alone (runs/ir_bump_probe.rst). A chip that feeds the M9 pins along their length gets 2.44%.
* The dense level's hold slack is 4.0 ps at the fast corner, on a shift-mode path from ``hclk``
  to ``clk`` into a synchronizer, against 8.3 ps for release 1.0.
* Every ``hclk`` arc of the dense views is later than release 1.0's, by the fabric clock's added
  insertion delay and the wires. A chip's AHB master must meet the dense level's hold figures,
  which the integration notes give.
* The sign-off drc check samples 36 of the dense die's 176 windows and does not say which, so
  the coverage of the whole die cannot be shown (runs/drc_windows.rst). One further seed on each
  level found nothing beyond the stock rules.
* At 1.5:1, the west edge holds the two feeder banks and the fill pins only down to a core
  height of about 98.3 um, about 70% starting utilization. A denser outline needs another
  arrangement of the feeder banks (runs/dense_outline.rst).


Release 1.0
-----------

Release 1.0 is the Comal-MXU hard macro as it goes to chip integration: one flat ASAP7 block,
``comal_mxu``, with an 8 x 5 array of FP8 processing elements, exact 96-bit accumulation and
eight SRAM macros, closed at 900 MHz on ``clk`` and 500 MHz on ``hclk``. The release commit is 5ba4fb5.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

* The RTL, frozen at commit ce3a578 and changed since only by the drain cleanup of review row
  LR-5, with its self-checking testbench, reference model and test cases.
* The constraints of each mode in ``sdc/``, and the layout scripts in ``flow/``: floorplan,
  power grid, scan, placement, clock tree, routing, the ECO stage and the hand-off views.
* The text views in ``views/``: the LEF abstract, the Liberty view at the slow, typical and fast
  corners, and the SDC of each mode written against the built tree. Sign-off holds them equal to
  the build.
* ``make handoff``, which builds the GDS, the final netlist, the SPEF at each corner and the
  power reports of the idle, half-load and sustained workloads beside those views, in
  ``build/comal_mxu/handoff``, with a list of each file, its rule and the commit.
* The specification, the interface, the microarchitecture, the integration notes and the
  review table in ``doc/``, and the run records in ``runs/``.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``make signoff`` on a clean checkout of the release commit 5ba4fb5, which
ran the sign-off command with the release bars and ended SIGNOFF PASS, and from the project's
own checks in the same run (run record "Release 1.0 sign-off from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``clk`` and ``hclk``, slow corner
     - +122.2 ps and +583.7 ps in ``func``; over 5.5 ns in ``shift``
   * - Hold slack, ``clk`` and ``hclk``, fast corner
     - +8.3 ps and +10.4 ps in both modes
   * - Core-domain skew
     - 23.2 ps at the slow corner (limit 80 ps)
   * - Sustained MAC efficiency
     - 96.76% (limit at least 95%)
   * - Idle and half-load power, typical corner
     - 4.46% and 55.74% of 25.609 mW (limits 12% and 60%)
   * - Static IR drop, fed over the M9 pins
     - 2.10% on VDD, 1.98% on VSS (limit 3%)
   * - Die
     - 174.528 x 116.370 um, 20,310 um2
   * - Placed cells, SLVT share
     - 52,924, 0.9%
   * - DRC, LVS, router
     - nothing beyond a stock block's rules, LVS passes, 0 router violations

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit ships no layout for either SRAM. The GDS places them by name and defines no
  structure for them, so chip assembly must supply both before its own DRC, LVS and mask data.
  The block's DRC and LVS did not check any SRAM layout.
* The SRAMs have one typical timing view, used at every corner with a 10% derate, and their
  power is the specification's estimate. Every figure on an SRAM path, the power figures and the
  IR drop are estimates until real views exist.
* The IR drop meets 3% with the supply fed over every M9 pin shape. With eight bumps per rail
  about 52 um apart, the drop inside the block is 4.80% on VDD with the SRAM power as the
  sign-off command counts it, which counts the SRAMs twice (their Liberty power and the
  specification's estimate), and 1.85% with the specification's SRAM power alone
  (runs/grid_drc_ir.rst, runs/ir_bump_probe.rst). Chip integration must feed the M9 pins densely.
* The Liberty views were written without the block's wires, so their clock-to-output arcs are up
  to 122 ps short and their input hold arcs up to 43 ps short. They stay as released, and the
  integration notes give the arcs with the wires (review row RR-8).
* The sign-off DRC check runs the kit's deck on 44 of the die's 216 windows.
* The shift mode takes ``clk`` and ``hclk`` from one tester clock, in phase. Skew between the two
  clock pins at the chip level is not covered, and capture at the functional rate is not
  constrained.
* Two control mutants survive (an arbiter order in RMW unit 1 and a PE slot tag), because no
  port traffic within the specification can show them (runs/mutants.rst).
* The four-state reset run passes whether the gated registers see the reset at the first or the
  second core edge, so that threshold is only weakly tested there. The gate-level runs from all
  ones cover the forced gate enables.
* The placement is not fenced by unit. PE row 0 lies at mid-height beside the feeder banks and
  row 4 partly in the upper half, against the row order of the specification's floorplan. Timing
  and skew meet their limits with it, and the rows were left where the placer put them.
* The SPEF files of the three corners come from the kit's one set of extraction rules, so they
  hold the same values.
