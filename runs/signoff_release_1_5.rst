Release 1.5 sign-off of the seven levels from a clean checkout
===============================================================

``make signoff`` ran on a clean clone of commit 79b76e0 with an empty build folder and an empty
home folder. It took 88 minutes and make exited with status 0. The later commit 80c4284 changes
documents only, none of which the build reads.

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

Each level's ``rebuilt`` check held its committed views equal to those just built. A0's DEF was
read as 53e1ff96…, its released layout. The build folder was lost before the other levels' DEF
hashes were read, so they are not recorded here. B0's figures are those of its ``--record`` run
on the same layout (``runs/signoff.csv``).

Not checked
-----------

* The ``lock`` check had nothing to compare in the clean clone, which has no locked folder beside
  it. It passed in the ``--record`` runs of the working checkout.
* Each level's DEF hash except A0's, read from this run.
* The DRC windows that sign-off samples, as in every release (tool). B0's report still names its
  windows by number only.
