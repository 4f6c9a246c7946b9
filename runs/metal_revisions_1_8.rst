Release 1.8: A1 and B1 as metal-only changes of the mended A0 and B0
=====================================================================

Release 1.7 laid A1 and B1 out from their own netlists, because their netlist patches fitted only
release 1.6's A0 and B0, and so gave up their purpose: a die with ordered base layers can take
neither revision in metal alone. Release 1.8 makes both again from the final routed databases of
release 1.7's A0 (DEF ``5225340f``) and B0 (DEF ``c56c7657``), which are unchanged. Every layout
stage ran with 8 threads.

The patches on the new netlists
-------------------------------

A1's patch finds every signal that it reads from a named port, register or clock gate. On A0's
mended netlist it stopped four times, each where synthesis had given a cone another shape:

.. list-table::
   :header-rows: 1

   * - Patch stopped at
     - What synthesis gave the mended A0
     - Query now
   * - ``net _010349_ is driven by _048977_ (INVx2), not by AND2``
     - ``hrdata[0]`` is held on the ``AO32``'s second product, and ``hresetn`` reaches it through
       an inverter pair
     - the product that holds the register's own value, whose other input is the ``AND2`` of
       ``hresetn`` and no read, through buffers and inverter pairs
   * - ``net _010462_ is driven by _049088_ (AND2x4), not by INV``
     - the head load is an ``AND2`` with its inverse beside it
     - the head load's inverse from the inverter at its input or on its loads
   * - ``net net1426 is driven by rebuffer1065 (INVx2), not by AO21``
     - slot 0's rows take their load on ``A2`` and slot 1's on ``A1``
     - the one ``AO21`` among the hold's inputs
   * - ``net _046432_ is driven by _084033_ (AO32x1), not by OAI22``
     - ``upper_rows`` is held by an ``AO32``
     - the load enable of an ``AO32`` hold, as for the queue entries

The patch then joins 56 spares (12 flops, 44 gates) with 175 connections made and 131 broken,
over 117 nets, and its checks find no cell added, removed, moved or resized.

B1's patch reads B0's nets by name, and 38 of its 49 rows failed on the mended B0. The project's
``scripts/match_signals.py`` simulates both netlists under the same 512 random patterns on every
register, port and macro output, and lists the nets of the new netlist that carry each named net
of the old one. It took 18 s for the 49 nets. Two rows could not be matched that way: the queue
entries' enables 0 and 2 match every constant net, and were read from the holds of
``queue_round[0..3]``, and the drain gate's enable, which the mends OR with the reset, was read
from the gate of ``toward_zero``. Two structure checks stopped as well:

- ``toward_zero``'s hold now stands behind an inverter at its D pin. The check reads through it.
- ``_059505_ reads guard_inverse and reaches both out_value and a hold``. Synthesis shares an
  inverter of the guard between the rounding logic and ``normal_guard``'s hold, and puts a hold
  buffer between the guard and the scan input of a spare flop. The search for the rounding loads
  now passes through inverters and buffers that serve both or only the scan chain, and a load
  behind an inverter reads the substitute's inverse from a spare ``NOR2`` with its inputs joined.

Routes
------

.. list-table:: Attempts
   :header-rows: 1

   * - Level and route
     - Result
     - Cause and fix
   * - A1, touched nets routed whole under the clock rule, as in release 1.6
     - routed clean; the timing stage read 6.3 ps of hold against its 6.5 ps floor, with
       ``fill_a_word[54]`` at 6.25 ps (A0 6.54 ps)
     - ``scripts/clock_rule_spacing.py`` found 8 places inside the clock rule's spacing, one on
       ``clknet_0_clock_u_feed_root``, whose coupling slows the fill side's capture clock. A1 now
       keeps old wiring as B1 does, with new wiring on M2 to M7 clear of the rule's spacing.
   * - A1, old wiring kept
     - the route's check left 2 markers (corner spacing and end of line on M2 at 22.81, 42.97 um)
       between ``_010501_`` and ``_010507_``
     - Both wires are held and stand as on A0, whose check passes there, and no new wire lies
       within 0.1 um. The route's check now counts such markers apart, and the check of the
       spliced layout, on the real connectivity, finds 0 markers.
   * - A1, the same route
     - the timing stage read 6.4 ps against the 6.5 ps floor that A1 took from A0
     - The floor is now 6.05 ps, 6.0 ps plus the gap that A0 shows between the stage (6.54 ps)
       and sign-off (6.515 ps).
   * - B1, old wiring kept
     - 3 markers: a piece under M2's minimum area on ``spare_regs_queue_tielo_0_net``, and a
       corner spacing and line end between ``spare_seq_segments_tielo_1_net`` and ``_008094_``
     - Pruned back, the two tie chains left short stubs. Spare tie nets that only lose pins are
       now routed whole (setting ``metal_whole_nets``).
   * - B1, the same route
     - routed clean; the stage read 6.5 ps of hold in ``func`` and 6.2 ps in ``shift`` against
       its 6.2 ps floor
     - See "Hold against the base levels".
   * - A1 and B1, final
     - every stage passed
     -

From ``build/comal_mxu_a1/layout/metal_wiring.rpt`` and B1's::

    A1: Touched nets: 117, of which 73 existing and 44 new
        New wiring (layers M2-M7): 1074.424 um, 1310 vias
    B1: Touched nets: 134, of which 87 existing and 47 new
        New wiring (layers M2-M5): 934.337 um, 1454 vias

The route of A1 keeps 700.2 um of old wiring and takes off 106.6 um, and B1's 762.4 um and
132.0 um. Neither route logs a warning of metal inside a non-default rule's spacing, and
``make clock-spacing`` finds no place inside the clock rule's spacing on either final DEF, where
release 1.6's A1 had 20.

Hold against the base levels
----------------------------

The timing stage (``flow/comal_mxu/metal_eco.tcl``, sign-off's extraction) lists every endpoint's
hold at the fast corner in ``func``. The same stage on A0's and B0's final databases gives the
base levels' lists:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - A1 against A0 (18,552)
     - B1 against B0 (18,570)
   * - within 0.1 ps
     - 17,784
     - 17,987
   * - within 0.44 ps
     - 18,347
     - 18,417
   * - more than 0.44 ps better
     - 187
     - 130
   * - more than 0.44 ps worse
     - 18, the least at 7.39 ps (``gate_enable[11]`` SI)
     - 23, the least at 21.01 ps (``g_a_stage[1].data[0]`` SI)
   * - base endpoints within 1 ps of the goal
     - 4, the most lost 0.12 ps (``fill_a_word[54]`` D, 6.54 to 6.42 ps)
     - 43, the most lost 0.08 ps (``skid_data[27]`` SI)

In ``shift`` at the fast corner, B1's worst end was the capture of bit 9 of the completed-tile
count, ``u_regs.u_done_sync.capture[9]``, at 6.20 ps against B0's 6.55 ps. Its data path is
unchanged. The capture clock arrives 0.34 ps later, because the load on the net from
``clock_hclk_delay_0_buffer`` rose from 3.82 to 4.05 fF and that on ``clkbuf_0_hclk``'s output from
13.24 to 13.33 fF, the coupling of new wires near ``hclk``'s root, which has no non-default rule
there. The patch now takes ``spare_regs_queue_buf_0``, 11 um away, onto that input, and the stage
reads 6.5 ps in both modes. B1's floor is 6.2 ps, 6.0 ps plus the gap that B0 shows between the
stage (6.53 ps) and sign-off (6.36 ps). The stages read::

    A1  func_slow  setup   43.3 ps, hold 14.6 ps   func_fast  hold 6.4 ps   shift_fast hold 6.4 ps
    B1  func_slow  setup   28.4 ps, hold 13.7 ps   func_fast  hold 6.5 ps   shift_fast hold 6.5 ps

Masks
-----

``make changed-masks`` on each final GDS against its base level's::

    A1: changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
        changed masks: base layers that differ: none
        changed masks: allowed: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
        changed masks: PASS
    B1: changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5
        changed masks: base layers that differ: none
        changed masks: allowed: M2 M3 M4 M5 V1 V2 V3 V4
        changed masks: PASS

Sign-off
--------

``make LEVEL=comal_mxu_a1 signoff-record`` and the same for B1 ran on the final layouts above
(A1's DEF ``b7be6511``, B1's ``2bcb9718``), side by side with 6 jobs each, in about 23 minutes::

    PASS  frozen       10 of 10 items passed, 388 s      (A1)
    PASS  frozen       14 of 14 items passed, 315 s      (B1)
    SIGNOFF PASS comal_mxu_a1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS comal_mxu_b1: 30 passed; not applicable: antenna, levels, faults, record

The frozen checks find no cell added, removed, moved or resized, with 117 and 134 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (release 1.7)
     - A1
     - B1 (release 1.7)
     - B1
   * - Setup, slow corner, ``func``
     - +42.3 ps
     - +45.2 ps
     - +49.7 ps
     - +28.9 ps
   * - Hold, fast corner, both modes
     - +9.0 ps
     - +6.4 ps
     - +6.2 ps (6.163)
     - +6.2 ps (6.158)
   * - Standard-cell power at full load
     - 27.52 mW
     - 27.57 mW
     - 27.02 mW
     - 27.50 mW
   * - Block power at full load
     - 73.59 mW
     - 73.64 mW
     - 74.32 mW
     - 74.79 mW
   * - Cell area
     - 7,477.7 um2
     - 7,408.9 um2 (A0's)
     - 7,319.5 um2
     - 7,296.9 um2 (B0's)

A1's and B1's setup and power now follow A0's and B0's, whose cells they keep. A1's worst hold end
is ``fill_a_word[54]`` from ``fill_data[54]`` at +6.45 ps. B1's is ``fill_b_word[18]`` from
``fill_data[82]`` at +6.16 ps, where the timing stage reads 6.54 ps, a gap of 0.38 ps against
B0's 0.17 ps, so the stage's floor, set from B0's gap, does not bound B1's hold in sign-off.
The goal holds with 0.16 ps.

Not run
-------

The project's own equivalence job (``make equiv-layout``) was not run on the final netlists, which
in release 1.6 gave no answer on the spare flops that the patches use. Both revisions rest on
sign-off's ``equiv`` and ``rtl`` checks and on the proof of their synthesized netlists, which CI
repeats. The bump-feed probe was not run again on A1 and B1, whose grids are A0's and B0's.
