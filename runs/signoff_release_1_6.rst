Release 1.6 sign-off of the eight levels from a clean checkout
==============================================================

``make signoff`` ran on a clean clone of commit 9352a69 with an empty build folder and an empty
home folder. It took 92 minutes and make exited with status 0. The later commits change documents
only, none of which the build reads.

Verdicts
--------

::

    SIGNOFF PASS comal_mxu: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS comal_mxu_1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_a1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b0: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_b1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS comal_mxu_dense: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS comal_mxu_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Each level's ``rebuilt`` check held its committed views equal to those just built, and B1's
``frozen`` check held its base layers, clock tree, ports, pins, pin order, outline and the layers
V5 to V8 and M6 to M9 to B0's final layout, with no cell added, removed, resized or moved.

Layouts
-------

The log ends with the SHA-256 of each level's final DEF, from the run itself::

    553009306880c3a5b89e77d1fd2a6855ddb3ee178bbce5d429d25809e1789459  build/comal_mxu/final/comal_mxu.def
    3ec4e9a0222a28b6f1edfaf52ca12623234002a160de3027ba729a82b4cc7c39  build/comal_mxu_dense/final/comal_mxu_dense.def
    c219fcb59648079068bf7deebde4c862fe37d75d6951ba977ca9c8f592f6a7c2  build/comal_mxu_lp/final/comal_mxu_lp.def
    304e124ad4f24ccbedc67ded57d51b8488d42b25d7077953161ab07adb06dff2  build/comal_mxu_1100/final/comal_mxu_1100.def
    53e1ff96a02127bc1866e376dfd6c9c55f0e3a35f910d8b7fd09fb81c834cead  build/comal_mxu_a0/final/comal_mxu_a0.def
    89bdeff2ddfa152753bcac91d618bc36de05b7bc684b80dd138f9ff347332065  build/comal_mxu_a1/final/comal_mxu_a1.def
    b4b917be934fb0b8e6366ee7fbacd0524de31ce87fc68c17a2f85777aae9ad70  build/comal_mxu_b0/final/comal_mxu_b0.def
    8a733fa6cdb3a1e6649e8acd20ee55e3bbd5867516d98b6428a2c63c4990dfb5  build/comal_mxu_b1/final/comal_mxu_b1.def

The six levels released before 1.6 and B0 rebuilt to their released DEFs, and B1 to the DEF of its
``--record`` run (8a733fa6…). B1's own checks in the run: its scan shift through all 16 chains,
the reset run, the SLVT share and skew checks, the power ratios, ``make changed-masks`` (M2 V1 V2 M3
V3 M4 V4 M5 against B0's GDS) and ``make clock-spacing`` (no place inside the clock rule's
spacing).

Not checked
-----------

* The ``lock`` check had nothing to compare in the clean clone, which has no locked folder beside
  it. It passed in the ``--record`` runs of the working checkout.
* The DRC windows that sign-off samples, as in every release (tool).
* The project's own equivalence run of B1's final netlist, which gives no answer (B1's run record).
