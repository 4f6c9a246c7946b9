Release 1.7 sign-off of the eight levels from a clean checkout
==============================================================

``make signoff`` ran on a clean clone of commit b8a8778 with an empty build folder and an empty
home folder. It took 92 minutes and make exited with status 0. The later commits change documents
only, none of which the build reads.

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS comal_mxu_1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a1: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b1: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_dense: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Each level's ``rebuilt`` check held its committed views equal to those just built, and each
level's ``record`` check held its main figures within 2% of ``runs/signoff.csv``.

Layouts
-------

The log ends with the SHA-256 of each level's final DEF, from the run itself::

      sha256sum build/$level/final/$level.def || status=1; \
    grep -v '^set_driving_cell' sdc/comal_mxu_func.sdc > build/comal_mxu_lp/final/views_func.sdc
    73d9b9420dffff1c4fcac0f4ac9f3074910180054673f5cd294f8056e23bc4b8  build/comal_mxu/final/comal_mxu.def
    07917eab957efb37067fa2cd09004b96de4fa251e5db09baaa6c6115738f2bcb  build/comal_mxu_dense/final/comal_mxu_dense.def
    81d7a59e44bb681ded69a87008f771788dc22b93251e36fd0af0a5ea9ae67860  build/comal_mxu_lp/final/comal_mxu_lp.def
    962081feb2ac1eaafa38042a37de0873b89e6f15157435230865f069e4fca51f  build/comal_mxu_1100/final/comal_mxu_1100.def
    5225340f45ccf33ef0a799a8b62a53d5af0d9ab9e903b33ce82ee11d7eecfb52  build/comal_mxu_a0/final/comal_mxu_a0.def
    1c5bda1a9cd847541573531caa261ed219eaf53ac7eeeb296123e782e8cdedb8  build/comal_mxu_a1/final/comal_mxu_a1.def
    c56c765712f7932a3af903381d44a7e828d02f250c9bc99ad501bfac9acad615  build/comal_mxu_b0/final/comal_mxu_b0.def
    64c60915f11252bc26ad5e3cc2b7c25e52b3fbc3f2bd2bdbaff9f38b02ca596e  build/comal_mxu_b1/final/comal_mxu_b1.def

Every level rebuilt to the DEF of its ``--record`` run in the working checkout, so the figures of
release 1.7 in the release notes and the README are those of these layouts. The project's own
checks ran on each level in the run, the reset bench among them.

Not checked
-----------

* The ``lock`` check had nothing to compare in the clean clone, which has no locked folder beside
  it. It passed in the ``--record`` runs of the working checkout.
* The DRC windows that sign-off samples, as in every release (tool).
