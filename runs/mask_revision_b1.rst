Metal-only revision B1: layout of comal_mxu_b1
==============================================

The metal-only revision ``comal_mxu_b1`` adds the register ``DIRECTED`` and two directed roundings
to B0 (specification, "Revision B1"). Its netlist patch ``eco/comal_mxu_b1.tcl`` joins
B0's spare cells on B0's final routed database, a scratch session routes only what the change
needs, and the wiring is spliced into B0's layout. No cell is added, removed, moved or resized.
Every layout stage ran with 8 threads.

The change and its synthesis
----------------------------

B1's RTL patch applies on A1's copy of the sources, which B0 also reads, so B0's netlist keeps its
hash (``ecb72723…``, now in ``make netlist-check``). B1's synthesis gives 46,537 cells and 8,868
registers, 13 more than B0's 8,855: ``directed_write_pending``, ``directed[1:0]`` and
``queue_directed[3:0]`` on ``hclk``, and ``head_directed``, ``pair_directed[1:0]``,
``slot_directed[1:0]`` and the drain's ``directed`` on ``clk``. The project's equivalence job
proves the synthesized netlist equal to B1's RTL (EQUIVALENT, exit 0). The plan's estimate was
about 12 flops and 30 to 40 gates.

Spare map
---------

The patch reads 49 nets of B0's layout by name, each with the cell and pin that must drive it, and
stops if B0's netlist says otherwise. It checks the structure behind the names too: the drain's
gate clocks ``toward_zero``, the served slot's select traces back to ``u_drain.serve_slot``, the
queue entries' holds read the enables named, and each rounding load of the guard, the sticky bit
and ``toward_zero`` reaches ``out_value`` and no hold.

.. list-table:: Spares joined, by cluster
   :header-rows: 1

   * - Cluster
     - Spares
     - Function
   * - ``regs_write``
     - 2 NOR2, 2 NAND2, AOI22, OAI22, AO22, INV, 1 flop
     - DIRECTED decode, ``UP`` and its store, the queue entry's first bit
   * - ``regs_read``
     - 2 NOR2, NAND2, AOI22, OAI22, 2 AO22, 2 INV, 2 flops
     - write and read of DIRECTED, ``ENABLE``, read data bits 0 and 1
   * - ``regs_queue``
     - NOR2, NAND2, AOI22, OAI22, 2 AO22, 2 INV, 4 flops
     - the last NAND2 of the decode, the store of ``UP``, ``queue_directed[3:0]``
   * - ``seq_head``, ``grid_1_0``
     - 3 AO22, AOI22, 1 flop
     - ``head_directed`` from the entry that ``read_count`` selects
   * - ``seq_segments``, ``grid_2_1``
     - AO22, AOI22, OAI22, BUF, 2 flops
     - ``pair_directed[1:0]`` and the computing pair's bit, repeated across the array
   * - ``seq_slots``
     - AOI22, OAI22, 2 flops
     - ``slot_directed[1:0]``
   * - ``drain_slot``
     - AO22, BUF
     - the served slot's bit and its wire to the rounding stage
   * - ``drain_round``
     - 2 AO22, AOI22, OAI22, XOR2, NAND2, 2 INV, 1 flop
     - ``directed`` and the directed increment

That is 58 spares (13 flops, 45 gates) with 198 connections made and 153 broken, over 130 nets:
85 existing and 45 new. The ``drain_round`` cluster held 2 flops and 13 gates before the change
(review row DR-36) and gives 1 flop and 9 gates. Each new register is one spare scan flop on its
own clock's free branch, storing it as synthesis does (D the next value, QN the inverse). The
drain's ``directed`` loads on ``wake`` while the drain's clock gate is enabled, as ``toward_zero``
does on the gated clock.

The increment is not rebuilt. In a directed mode the existing rounding logic reads a guard of
``guard OR sticky``, a sticky bit of 1 and a ``toward_zero`` that is clear when the sign and
``UP`` differ, so it increments the magnitude exactly when a discarded bit is set and the sign
points the way of the mode. The substitutes go to every load of the three registers that reaches
``out_value``, so the function is that of the RTL whatever shape synthesis gave the logic.

Route of the change
-------------------

The route keeps old wiring (settings ``metal_keep_wiring`` and ``metal_change_layers``). The
pruning compares B0's final DEF with the patched one and plans each touched net:

.. list-table:: Touched nets by route
   :header-rows: 1

   * - Route
     - Nets
     - Meaning
   * - branch
     - 60
     - old wiring kept, a branch routed from an anchor on it to the new pins
   * - hold
     - 11
     - old wiring kept, only the wiring that led to lost pins taken off
   * - whole
     - 59
     - 45 new nets, 12 spare tie nets whose chain runs over a pin that they lost, and
       ``read_data_0_next`` and ``read_data_1_next``, whose pruning left no wiring

The new wiring lies on M2 to M5 at the default rule, with M2 to M5 blocked around every wire of
the clock tree's non-default rule out to the rule's spacing, the tapers at the sink pins excepted.
From ``build/comal_mxu_b1/layout/metal_wiring.rpt``::

    Touched nets: 130, of which 85 existing and 45 new
    Existing nets, wire kept: 584.813 um
    Existing nets, wire removed: 106.132 um
    New wiring (layers M2-M5): 889.763 um, 1307 vias
    M2 19.784, M3 23.598, M4 510.141, M5 336.240 um; V1 268, V2 317, V3 329, V4 393

A1's change of the same kind took 2,152 um on M2 to M7 and rerouted its touched nets whole.

The scratch session's check leaves 46 markers, every one between a branching net's held wiring and
one of its own old pins, which the scratch session takes off the net. The check of the spliced
layout, on the real connectivity, finds 0 markers, 0 wiring faults and 0 antenna faults, and the
router gives no warning of metal inside a non-default rule's spacing.

.. list-table:: Attempts at the masks
   :header-rows: 1

   * - Layout
     - Cause
     - Result
   * - Touched nets routed whole under the clock rule, as for A1 (trial, not kept)
     - Old wiring comes off, and the rule pushes short nets up
     - 2 places inside the clock rule's spacing, masks not read
   * - Old wiring kept, pruned back to the junctions (DEF 5431656c)
     - ``toward_zero`` lost its two rounding loads, and its route to them on M6 came off
     - masks of M2 to M6 and V1 to V5, ten
   * - Pruning stops at the point on M4 or M5 nearest each new pin, and the increment's XOR2 reads
       ``toward_zero`` there (DEF 8a733fa6)
     - The wire to the rounding stage serves the XOR2
     - masks of M2 to M5 and V1 to V4, eight

``make LEVEL=comal_mxu_b1 changed-masks`` on the final GDS against B0's::

    changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5
    changed masks: base layers that differ: none
    changed masks: PASS

Fewer masks would need the new wiring on fewer layers. M2 and M3 carry 43 um and every pin is
reached through V1, so the floor is M2 to M4 with V1 to V3 if M5's 336 um could move to M4, which
the clock trunks on M4 and the pins' crowding around the register file make unlikely without
longer detours.

Three trials on the way, each a fault that the stages caught: an end-of-line marker against a
held wire beside ``spare_regs_read_nand2_1``'s output (the decode takes the NAND2 of the queue's
cluster instead), two spare flops whose tie wiring passed through their D pins (flops whose tie
wiring ends there are taken), and a dead end where a kept wire stopped short of its branch (the
branch joins a kept wire at its end).

The clock rule's spacing
------------------------

``scripts/clock_rule_spacing.py`` measures on a DEF each place where a wire, via or patch of
another net stands nearer a clock rule wire than the rule's spacing, pin tapers excepted, and
counts places as the router does. It fails on A1's routed DEF with 20 places, the router's count,
and finds none on A0's, B0's or B1's (``make LEVEL=comal_mxu_b1 clock-spacing``)::

    clock rule spacing: PASS: no place inside the clock rule's spacing (7 s)

The blockages are the cause: the router keeps its wide-metal spacing from them on M4 and M5, so
the new wires stand about twice the rule's spacing from the clock wires there.

Hold against B0
---------------

A1's change took up to 4.38 ps of hold from untouched scan inputs of the drain
(``values_left[6]``, ``values_left[5]``, ``serve_slot``). Their scan nets were not touched. All
three are clocked from the drain's gated branch ``_009358_`` through ``clknet_0__009358_``, and two
of A1's places inside the clock rule's spacing lie on exactly those two nets, where touched wires
ran at the layer's minimum spacing from the trunk. The added coupling slows the capture clock, and
a later capture clock loses hold. B1 keeps every new wire out of the rule's spacing.

The timing stage (``flow/comal_mxu/metal_eco.tcl``, sign-off's extraction) lists every endpoint's
hold at the fast corner in ``func``. The same stage on B0's final database gives B0's list:

.. list-table::
   :header-rows: 1

   * - Endpoints (18,570 in both)
     - Count
   * - within 0.1 ps of B0
     - 18,208
   * - within 0.44 ps of B0
     - 18,413
   * - more than 0.44 ps better
     - 150
   * - more than 0.44 ps worse
     - 7, the least at 19.70 ps (``hrdata[1]`` D, 29.03 ps on B0)

The 34 endpoints of B0 within 1 ps of the 6 ps goal lost at most 0.06 ps
(``drain_read_request[0]`` SI, 6.53 to 6.47 ps), and none of them lies on a touched net, so no
spare buffer was named for them. ``write_sum[83]``, named in the plan, reads 53.64 ps on both. The
13 new registers keep at least 19.04 ps. The stage's floor is 6.45 ps, 6.0 ps plus the gap
measured on B0 between the stage (6.5 ps) and sign-off (6.05 ps); the stage reads 6.47 ps::

    func_slow   setup     38.2 ps, hold   11.3 ps
    func_fast   setup    262.0 ps, hold    6.5 ps
    shift_slow  setup   5564.3 ps, hold   11.3 ps
    shift_fast  setup   5744.2 ps, hold    6.5 ps

No spare buffer was needed for hold, and none repeats a long wire except the two that the patch
places on the slot and drain wires.

Paths of the change
-------------------

The directed increment adds an XOR2 and an AOI22 ahead of the rounding logic. On the first layout
(DEF 5431656c), whose XOR2 read ``toward_zero``'s inverse beside its flop, ``scripts/path_classes.tcl``
at the slow corner read the drain's increment class at +115.3 ps from ``normal_negative``, against
B0's +169.6 ps from ``normal_fraction[0]``. On the final layout the XOR2 reads ``toward_zero`` at the
end of its wire by the rounding stage, about 20 um from its flop, and sign-off reads that path as
the block's second worst::

    Startpoint: u_drain.toward_zero$_DFFE_PP_
    Endpoint: u_drain.u_convert.out_value[30]$_DFFE_PP_
    Path Group: clk
                                            0.0397   slack (MET)

The worst path stays in a PE at +38.8 ps, as on B0. The fabric clock's worst setup path falls from
B0's +625.3 ps to +568.0 ps, from ``hsize[1]`` through the DIRECTED decode, well inside its
1,000 ps budget, and the crossings keep +510.6 ps against the 909 ps bound.

Equivalence
-----------

Sign-off's ``equiv`` (final netlist against B1's synthesized netlist) and ``rtl`` (against B1's
RTL) pass in the ``--record`` run below, with the 13 spare flops paired by function. The
project's own job (``make LEVEL=comal_mxu_b1 equiv-layout`` on ``final/comal_mxu_b1.v``, a budget
of 1,500 s) gave no answer, as on A1::

    equiv: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be hresetn=0, rst_n=0

Its diagnosis lists 59 candidate registers without a partner, the used spare flops among them
under their spare names, and 44 points that rest on them and were not compared in full. The same
job, with the same budget, proves B0's final netlist equal to B0's RTL (EQUIVALENT, exit 0), so
what keeps it from an answer is the patch's spare flops, which the job pairs by name or by
behaviour from a reset that it is not given. B1 rests on sign-off's ``equiv`` and ``rtl`` and on
the proof of its synthesized netlist, which CI repeats.

Sign-off
--------

The ``--record`` run on the layout of commit d1d11f8 (DEF 8a733fa6) ran every check.
It failed one item, the frozen check's M1 layer, which counted 110 new V1 vias::

    fail layer/M1: 110 changes: _000045_ (VIA12 new at 35.019 16.623), _000046_ (VIA12 new at
    39.123 14.193), _007062_ (VIA12 new at 140.481 41.661) and 107 more

The check reads the vias that stand on a layer with that layer, so M1 in its list also freezes V1,
which the plan's eight masks allow and every new connection to a cell pin needs. The M1 mask does
not change: each V1 via's M1 enclosure lies inside its pin, and ``make changed-masks`` finds M1
equal to B0's. The layers list now leaves M1 out, with that reason in the configuration, and the
frozen check alone passes on the same layout (14 of 14 items, cells added, removed, resized and
moved 0, nets rerouted 130). The other 29 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (release 1.5)
     - B1
   * - Setup, slow corner, ``func``
     - +38.8 ps
     - +38.8 ps (``shift`` +5,568.0 ps)
   * - Hold, fast corner, both modes
     - +6.1 ps (6.05)
     - +6.0 ps (6.004)
   * - Standard-cell power at full load
     - 26.61 mW
     - 26.61 mW
   * - Block power at full load
     - 73.90 mW
     - 73.90 mW
   * - Static IR drop over the pins
     - 2.21%
     - 2.21%
   * - Clock skew in sign-off, SS
     - 32.5 ps
     - 32.5 ps
   * - Registers
     - 8,855
     - 8,868
   * - Die
     - 15,784.6 um2
     - 15,784.6 um2, 72.0% utilization

The project's power check on B1's final netlist: idle 5.62% and half load 56.06% of a full load
of 26.767 mW, idle block power 2.537 mW, 1.192 pJ per MAC (0.629 pJ in standard cells).

Hold at the fast corner is 6.004 ps in sign-off against the stage's 6.47 ps, a gap of 0.47 ps
beside B0's 0.45 ps, and 0.004 ps over the goal. What sign-off reads there is
``drain_read_request[0]``'s scan input, which the change did not touch and which lost 0.06 ps.
