Release 1.8 sign-off of the eight levels from a clean checkout
==============================================================

``make signoff`` ran on a clean clone of commit 7dffcdb with an empty build folder and an empty
home folder, from 00:03 to 03:28. It took 205 minutes and make exited with status 0. Commit
7dffcdb differs from 50a7388, the commit of the release's layouts, in documents only, and so do
the later commits. None of them is read by the build.

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS comal_mxu_dense: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b1: 30 passed; not applicable: lock, antenna, levels, faults

Each level's ``rebuilt`` check held its committed views equal to those just built, and each
level's ``record`` check held its main figures within 2% of ``runs/signoff.csv``. A1's ``frozen`` check
(10 items) held it to A0's final layout of the same run, and B1's (14 items) to B0's. The
project's own checks ran on every level inside the run and passed: scan shift through every chain,
the four-state reset run, the reset bench, the SLVT share, the core-domain skew at three corners
and the power of the idle, half-load and sustained runs (B1: 5.29% idle and 56.25% half load),
with the masks check against the base level's GDS on A1 and B1 and the places inside the clock
rule's spacing on B1 (none).

Layouts
-------

The log ends with the SHA-256 of each level's final DEF, from the run itself::

    73d9b9420dffff1c4fcac0f4ac9f3074910180054673f5cd294f8056e23bc4b8  build/comal_mxu/final/comal_mxu.def
    07917eab957efb37067fa2cd09004b96de4fa251e5db09baaa6c6115738f2bcb  build/comal_mxu_dense/final/comal_mxu_dense.def
    81d7a59e44bb681ded69a87008f771788dc22b93251e36fd0af0a5ea9ae67860  build/comal_mxu_lp/final/comal_mxu_lp.def
    962081feb2ac1eaafa38042a37de0873b89e6f15157435230865f069e4fca51f  build/comal_mxu_1100/final/comal_mxu_1100.def
    5225340f45ccf33ef0a799a8b62a53d5af0d9ab9e903b33ce82ee11d7eecfb52  build/comal_mxu_a0/final/comal_mxu_a0.def
    b7be6511b37fa10456da0c2f5b4a12929726cc6a5f0f0a9a8fdd2759ca714d33  build/comal_mxu_a1/final/comal_mxu_a1.def
    c56c765712f7932a3af903381d44a7e828d02f250c9bc99ad501bfac9acad615  build/comal_mxu_b0/final/comal_mxu_b0.def
    2bcb971822b7ba0cb8517ddd40903ac348f54744a5288b9add86fa825321a19a  build/comal_mxu_b1/final/comal_mxu_b1.def

Every level rebuilt to the DEF of its ``--record`` run in the working checkout: the first six and
B0 to release 1.7's, A1 and B1 to those of their release 1.8 record runs (run record "Release 1.8:
A1 and B1 as metal-only changes of the mended A0 and B0"). B1's netlist patch, its whole route of
spare tie nets and the route's check of held wires therefore give the same layout from a clean
checkout. The figures of the release notes and the README are those of these layouts.

The run's sign-off figures of the four revisions, from each log's ``figures`` line:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack, ``clk`` (ps)
     - Hold slack, fast corner (ps)
     - Block power (mW)
     - Standard-cell power (mW)
   * - A0
     - +45.2
     - +6.52
     - 73.63
     - 27.57
   * - A1
     - +45.2
     - +6.45
     - 73.64
     - 27.57
   * - B0
     - +28.9
     - +6.36
     - 74.79
     - 27.49
   * - B1
     - +28.9
     - +6.16
     - 74.79
     - 27.50

Time
----

The run took 205 minutes, against 92 for release 1.7's. Read from the times of its logs and final
DEFs:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - synthesis of every level, layout of release 1.0 and the dense level
     - 00:03
     - 00:23
   * - sign-off of release 1.0 (with its fault runs) and of the dense level
     - 00:23
     - 01:21 (dense level 00:56)
   * - layout of the low-power level and the speed grade, beside it
     - 00:23
     - 00:52
   * - sign-off of the low-power level and the speed grade
     - 01:21
     - 01:48
   * - A0, A1, B0 and B1 built one after another, with their checks
     - 01:21
     - 02:43 (final DEFs at 01:31, 01:50, 02:11 and 02:26)
   * - sign-off of A0 and A1
     - 02:43
     - 03:04
   * - sign-off of B0 and B1
     - 03:04
     - 03:13

The revisions start only once release 1.0's sign-off has ended, and they are built one after
another, so those two steps set the run's length. The shell printed ``wait: 1503: no such job``
before B1's sign-off started: the run's second ``wait -n`` also names A0's sign-off run, which the
first had already collected. It then waited for A1's, as the recipe intends, and make exited with
status 0.

Earlier run
-----------

A first run on a clean clone of commit 50a7388 was stopped unfinished after about 155 minutes,
before it reached the revisions' sign-off. It gave SIGNOFF PASS on the first four levels and
rebuilt A0, A1 and B0 to the same DEFs as above, and A0's and A1's sign-off with the release bars,
started by hand on its layouts, passed.

Not checked
-----------

* The ``lock`` check had nothing to compare in the clean clone, which has no locked folder beside
  it. It passed in the ``--record`` runs of the working checkout.
* The DRC windows that sign-off samples, as in every release (tool).
