Release 1.4 sign-off of the six levels from a clean checkout
=============================================================

``make signoff`` ran on a clean clone of commit 5659233 with an empty build folder. It
synthesized the five netlists and A1's patched copy of the sources, built the two frozen levels
side by side and started their sign-off runs with the release bars, built the low-power level and
the speed grade side by side meanwhile, then signed those off while it built the base revision
and, from the base revision's final routed database, the metal-only revision. The two revisions'
sign-off runs came last, side by side. The whole run took 126 minutes (7,539 s), and make exited
with status 0. The later commit 4f36608 changes documents only, none of which the build reads.

Layouts
-------

Every level came out as it was built before the run, and each level's committed views equal
those just built (``PASS  rebuilt      6 of 6 items passed`` on each level):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256
     - As
   * - ``comal_mxu``
     - 553009306880…
     - release 1.0 at commit 5ba4fb5
   * - ``comal_mxu_dense``
     - 3ec4e9a0222a…
     - release 1.1 at commit ca7442b
   * - ``comal_mxu_lp``
     - c219fcb59648…
     - release 1.2 at commit b355dd9
   * - ``comal_mxu_1100``
     - 304e124ad4f2…
     - release 1.3 at commit c4b0e9c
   * - ``comal_mxu_a0``
     - 53e1ff96a021…
     - the layout of commit 6f25485
   * - ``comal_mxu_a1``
     - 89bdeff2ddfa…
     - the layout of commit 4d07f9b

The synthesized netlists of the released levels equal their hashes in
``designs/released_netlists.sha256`` (beb6668dcf26… for ``design.json``, 07109b2c0002… for the
low-power level, 6cd6f5412cd5… for the speed grade), the base revision's is the speed grade's, and
A1's patched copy synthesized to d8408ab200a2…. A1's splice kept 54,248 of 54,248 untouched nets
byte for byte, and its GDS differs from A0's in M2 to M7 and V1 to V6 alone::

    splice: 54248 of 54248 untouched nets byte-identical in build/comal_mxu_a1/layout/metal.def, 741 of 741 clock nets
    changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    changed masks: base layers that differ: none
    changed masks: PASS

The project's own checks passed on each level in the same run: the scan shift through all 16
chains, the four-state reset run, the SLVT share (11.1% on both revisions), the skew check at
three corners (61.6 ps at the slow corner on both revisions) and the power check, which held the
idle block power to 4.0 mW (2.080, 2.240, 2.624 and 2.627 mW on the low-power level, the speed
grade, A0 and A1) and gave idle at 5.81% and 5.83% and half load at 56.98% and 56.99% of full load
on A0 and A1.

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS comal_mxu_dense: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a0: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's run planted its eleven faults of the project's own checks, and all were caught
(``PASS  faults       11 of 11 items passed``). The record check held each level's figures
within its bounds of ``runs/signoff.csv`` (``PASS  record       22 of 22 items passed`` on both
revisions). A1's run, the first to pass its ``rtl`` check, read::

    PASS  frozen       10 of 10 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  rtl          6 of 6 items passed, 504 s
    setup/func/SS | 0.045318 ns (at least 0), u_array.g_row[7].g_column[3].u_pe.stage2_exponent[0]$_DFF_P_/QN to u_array.g_row[7].g_column[3].u_pe.stage1_magnitude[13]$_DFF_P_/D
    hold/func/FF | 0.009 ns (at least 0), u_array.g_row[1].g_column[1].u_pe.product_exponent[0]$_DFF_P_/QN to u_array.g_row[1].g_column[0].u_pe.stage2_exponent[3]$_DFF_P_/SI
    drop/VDD | 2.2204 % (at most 3), 15.5 mV at g_rmw[0].u_rmw.u_high.u_macro (152.896, 87.552)
    std_cell_power_mw | 27.234 (at most 29.6)
    power_mw | 73.303 (at most 76)
    hold_slack_ns | 0.009 (at least 0.006)
    SIGNOFF PASS comal_mxu_a1: 31 passed; not applicable: antenna, levels, faults

Its frozen check counted 0 cells added, removed, resized or moved and 117 nets routed again. A0
gave the figures of its record run exactly (setup +45.3 ps, hold +8.8 ps, standard-cell power
27.23 mW, block power 73.30 mW), and A1 those of its run on the layout of 4d07f9b (setup
+45.3 ps, hold +9.0 ps, 27.23 and 73.30 mW).

The sign-off runs ran two at a time, each with six threads. Each level's report stays in the run's
build folder and is not committed. The revisions keep the speed grade's two surviving control
mutants, 92 (RMW unit 1's arbiter) and 109 (``quiet_done`` in the sequencer), as listed in
``runs/mutants.rst``.

Not checked
-----------

* A1's final netlist against its RTL with the project's own equivalence run, which gave no answer
  (run record "Mask revisions: layouts of comal_mxu_a0 and comal_mxu_a1"). A1 rests on sign-off's
  ``equiv`` and ``rtl`` and on the proof of its synthesized netlist that CI runs.
* The DRC windows that sign-off samples, as in every release (tool).
