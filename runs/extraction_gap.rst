Setup gap between the layout's extraction and sign-off
======================================================

On the speed grade's final layout the ECO stage and the hand-off SPEF read the worst setup path
at the slow corner in ``func`` at +35.9 and +36.1 ps, where the sign-off command reads +46.3 ps.
It is one path in every session, from
``u_array.g_row[4].g_column[3].u_pe.stage2_exponent[0]`` to ``stage1_magnitude[12]`` of the same
PE. The layout of release 1.3 (DEF sha256 304e124ad4f2…) was timed in ``func`` at the slow corner
in two kinds of session, and one factor was changed at a time. The layout's session is the one
that ``flow/comal_mxu/timing.tcl`` opens in the router. The sign-off kind is an OpenROAD session
with the sign-off run's SPEF, the constraints read after the parasitics, on-chip variation,
recovery, removal and gated-clock checks, and propagated clocks.

Cause
-----

Only the parasitics move the path. Read into the router's session, the sign-off run's
``parasitics/SS.spef`` gives +46.1 ps. Read into the OpenROAD session, the hand-off SPEF gives
+36.1 ps. Every other factor moves it by 0.0 ps. Both timers default to on-chip variation, so the
sign-off command's explicit setting changes nothing. The cut resistances are already in the
layout's database, since the platform's RC script stores its via values there (17.2, 11.8, 8.2
and 6.3 ohm, the values that sign-off gives the cut layers). With one SPEF the two timers differ
by 0.2 ps.

The router's extractor reads 37.02 pF of wire capacitance on the 52,011 nets that both files
hold. OpenROAD's extractor reads 33.18 pF from the same rules file and cut resistances. That is
11.6% more in total and 16.6% more on the median net, most on the smallest nets. The resistance
is 2.1% lower. On the path the extra load slows the cells, and the data arrival grows by 10.4 ps.
The clock arrivals hardly move: launch 1.0 ps earlier, capture 1.1 ps earlier, and 0.1 ps more
reconvergence credit. No setting of the project causes the gap. The extractors differ. The
extraction options that OpenROAD shares (context depth, coupling model, coupling threshold) move
the router's reading by up to 18 ps, but only a value fitted to this layout would match sign-off,
so none was taken.

.. list-table:: Worst setup path at the slow corner in ``func`` (ps; capture is the clock arrival at the capturing register less one period)
   :header-rows: 1

   * - Session
     - Slack
     - Launch clock
     - Data arrival
     - Capture clock
     - Reconvergence credit
   * - Sign-off kind, sign-off's SPEF
     - 46.31
     - 279.80
     - 1,077.66
     - 236.03
     - 38.07
   * - Sign-off kind, hand-off SPEF
     - 36.10
     - 278.92
     - 1,086.91
     - 235.00
     - 38.23
   * - Layout's session, router's extraction
     - 35.89
     - 278.80
     - 1,087.02
     - 234.92
     - 38.19
   * - Layout's session, sign-off's SPEF
     - 46.09
     - 279.68
     - 1,077.77
     - 235.98
     - 38.01

.. list-table:: Each factor alone, worst setup slack (ps)
   :header-rows: 1

   * - Factor
     - Layout's session
     - Sign-off kind
   * - As found
     - 35.89
     - 46.31
   * - Parasitics of the other kind of session
     - 46.09
     - 36.10
   * - Single analysis in place of on-chip variation (no reconvergence credit)
     - 41.76
     - 51.96
   * - Cut resistances set to the kit's values before extraction
     - 35.89 (already set)
     - 46.31 (as sign-off)
   * - Cut resistances zero
     - 37.42
     - 47.70
   * - No corner defined, one corner, or the slow and fast corners in one session
     - 35.89
     - 46.31
   * - Extraction model index 0 named
     - 35.89
     - 46.31
   * - Constraints read after the parasitics, or before
     - 35.89
     - 46.31
   * - RC script and supply layer values, left out of the layout's session and put into the other
     - 35.89
     - 46.31
   * - Recovery, removal and gated-clock checks left out
     - not available
     - 46.31
   * - The kit's clock-gate Liberty in place of sign-off's mended copy
     - not applicable
     - 46.31

The order of the constraints moves hold on port paths instead. At the fast corner with
sign-off's SPEF, constraints read before the parasitics give +0.86 ps on ``fill_data`` into
``u_feed.fill_b_word[62]``, and read after them +1.76 ps on
``g_rmw[0].u_rmw.entry[20]/SI``, sign-off's own worst endpoint at +1.773 ps. The ECO stage and the
constraint views already read the constraints again after extraction.

Fix
---

A level that sets ``timing_as_signoff`` has its routed wires extracted by OpenROAD's extractor.
The procedures are in ``flow/lib/parasitics.tcl``. ``extract_as_signoff`` writes a DEF of the
session and extracts it in an OpenROAD session of its own, with the rules file and each cut
layer's resistance as the layout's session has them. ``extract_for_timing`` reads that SPEF, or
runs the router's extraction where the variable is unset. The ECO stage, the stage timing
reports, the constraint views and the hand-off SPEF use them. Where the variable is set, the
timing reports also read the constraints again on the extracted wires. Each extraction takes 35
to 55 s.

.. list-table:: The speed grade's ECO database, timed by ``timing.tcl`` at each corner in ``func`` (ps)
   :header-rows: 1

   * - Figure
     - Sign-off, release 1.3
     - Before
     - With ``timing_as_signoff``
   * - Setup, slow corner
     - 46.3
     - 35.9
     - 46.1
   * - Hold, slow corner
     - 8.4
     - 8.0
     - 8.4
   * - Setup, fast corner
     - 257.2
     - 259.2
     - 257.2
   * - Hold, fast corner
     - 1.8
     - 2.1
     - 1.8

The ECO stage, run again from the speed grade's routed database with the variable set, read
+46.1 ps of setup at the slow corner in ``func`` before any change, against +35.9 ps before. It
read +2.2 ps of hold at the fast corner in ``shift``, against -0.2 ps, so it repaired nothing and
went straight to taking out hold buffers. The slow view's SPEF that the views step writes with
the variable set equals the sign-off run's ``parasitics/SS.spef`` except for its date line.

The variable is set in none of the four released levels, which run the router's extraction as
before. The speed grade's ECO stage and final step were run again with the changed scripts from
its routed database, and gave the same DEF (sha256 304e124ad4f2…). The views step gave the same
slow SPEF and Liberty view byte for byte. The other three released levels were not rebuilt.

Commands
--------

The layout's session, in the repository's root, with ``LAYOUT_TOOL`` as ``tools/layout.mk`` sets
it::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LAYOUT_LEVEL=comal_mxu_1100 LAYOUT_DIR=$OUT \
      LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_CORNERS=slow LAYOUT_CLOCK_TREE=1 \
      LAYOUT_SDC=sdc/comal_mxu_1100_func.sdc LAYOUT_DATABASE=build/comal_mxu_1100/layout/eco.odb \
      LAYOUT_REPORT=$OUT/eco_func_slow.rpt $LAYOUT_TOOL -threads 2 -exit flow/comal_mxu/timing.tcl

The same with ``LAYOUT_CORNERS=fast``, and with ``LAYOUT_LEVEL`` naming a level whose settings
add ``set timing_as_signoff 1`` to the speed grade's, gave the before and after columns. Each
factor was a change to a copy of that session. The sign-off kind read the sign-off run's
``layout/final.odb``, its Liberty copies and ``parasitics/SS.spef`` in ``openroad -threads 1``,
then the functional constraints, and reported the worst path with
``report_checks -path_delay max -format full_clock_expanded``.

Not checked
-----------

* Setup repair of the ECO stage on OpenROAD's extraction, since the test run found nothing to
  repair.
* The dense, low-power and release 1.0 levels, which were not rebuilt with the changed scripts.
* Why the two extractors differ. Taking the cells' obstructions out of the router's view gained
  1.6 ps of the 10.2 ps, and the rest was not traced.
