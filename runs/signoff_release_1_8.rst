Release 1.8 sign-off run from a clean checkout, not completed
=============================================================

``make signoff`` ran on a clean clone of commit 50a7388 with an empty build folder and an empty
home folder, from 20:50 to the end of the working session, while CI ran on the same machine for
its first 39 minutes. It was stopped unfinished, after about 155 minutes, before the release run
reached the revisions' sign-off runs. The later commits change documents only.

What it gave
------------

::

    SIGNOFF PASS comal_mxu: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS comal_mxu_dense: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clean clone rebuilt these final DEFs, read with ``sha256sum`` while the run went on::

    73d9b942  comal_mxu          07917eab  comal_mxu_dense   81d7a59e  comal_mxu_lp
    962081fe  comal_mxu_1100     5225340f  comal_mxu_a0      b7be6511  comal_mxu_a1
    c56c7657  comal_mxu_b0

The first five and B0 are release 1.7's DEFs, and A1's is that of its ``--record`` run in the
working checkout, against which its ``make changed-masks`` in the run passed. B1 was still being
made when the run stopped.

A0's and A1's sign-off with the release bars was started by hand on the clone's layouts, each into
a folder of its own (``signoff run signoff/LEVEL.toml --release -j 6 --out
build/signoff_early/LEVEL``), while B0 and B1 were built. Their ``rebuilt`` checks held the
committed views equal to those just built. Both passed::

    SIGNOFF PASS comal_mxu_a0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a1: 30 passed; not applicable: lock, antenna, levels, faults

A1's frozen check against A0's final DEF of the clean clone passed there too.

Not run
-------

* The release run's sign-off of A0, A1, B0 and B1, and its rebuild of B1. A1 and B1 rest on their
  ``--record`` runs (run record "Release 1.8: A1 and B1 as metal-only changes of the mended A0 and
  B0"), and A0 and B0 on release 1.7's run, whose DEFs this run reproduced.
* The ``lock`` check, which has nothing to compare in a clean clone.
* The DRC windows that sign-off samples, as in every release (tool).
