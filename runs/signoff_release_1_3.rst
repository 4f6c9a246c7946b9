Release 1.3 sign-off of the four levels from a clean checkout
==============================================================

``make signoff`` ran on a clean clone of commit c4b0e9c with an empty build folder. It
synthesized the three netlists, built the two frozen levels side by side, started their sign-off
runs with the release bars, built the low-power level and the speed grade side by side meanwhile,
and ran their sign-off runs together last. The whole run took 93 minutes (5,567 s), and make
exited with status 0. Later commits change documents, the hold-buffer report and the Makefile's
export of the flow folder, none of which the build reads as an input of a result.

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
     - the layout of 77aec55, recorded at c4b0e9c

The synthesized netlists of the released levels equal their hashes in
``designs/released_netlists.sha256`` (beb6668dcf26… for ``design.json``, 07109b2c0002… for the
low-power level), and the speed grade's netlist is 6cd6f5412cd5….

The project's own checks passed on each level in the same run: the scan shift through all 16
chains, the four-state reset run, the SLVT share (0.9%, 2.8%, 3.5% and 9.4%), the skew check at
three corners (23.2, 21.4, 52.5 and 69.2 ps at the slow corner) and the power check, whose
low-power and speed-grade runs also held the idle block power to 4.0 mW (2.080 and 2.240 mW).

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS comal_mxu_dense: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0's run planted its eleven faults of the project's own checks, and all were caught
(``PASS  faults       11 of 11 items passed``). The record check held each level's figures
within 2% of ``runs/signoff.csv``, and the speed grade's run gave the figures of its record run
exactly (setup +46.3 ps, hold +1.8 ps, standard-cell power 26.50 mW, block power 72.57 mW).

The sign-off runs of the low-power level and the speed grade ran side by side, each with six
threads. Each level's report stays in the run's build folder and is not committed. The speed
grade keeps the low-power level's two surviving control mutants, 92 (RMW unit 1's arbiter) and
109 (``quiet_done`` in the sequencer), and the frozen levels 92 and 108 (``move_in`` of a PE), as
listed in ``runs/mutants.rst``.
