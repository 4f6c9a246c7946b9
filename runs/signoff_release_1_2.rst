Release 1.2 sign-off of the three levels from a clean checkout
===============================================================

``make signoff`` ran on a clean clone of commit b355dd9 with an empty build folder. It
synthesized both netlists, built the two frozen levels side by side, started their sign-off runs
with the release bars, built the low-power level meanwhile, and ran its sign-off last. Later
commits change only documents. The whole run took 86 minutes (5,146 s).

Layouts
-------

Every level came out as it was built before the run, and each level's committed views equal
those just built:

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
     - the layout of a3754e9, recorded at b355dd9

The project's own checks passed on each level in the same run: the scan shift through all 16
chains, the four-state reset run, the SLVT share, the skew check at three corners and the power
check, whose low-power run also held the idle block power to 4.0 mW (2.080 mW).

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS comal_mxu_dense: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0's run planted its eleven faults of the project's own checks, and all were caught
(``PASS  faults       11 of 11 items passed``). The record check held each level's main figures
within 2% of ``runs/signoff.csv``. The low-power level's run gave the figures of its record run exactly (setup +37.0 ps, hold
+7.1 ps, standard-cell power 22.002 mW, block power 59.849 mW), which the README gives.
