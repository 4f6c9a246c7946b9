Release 1.1 sign-off of both levels from a clean checkout
=========================================================

``make signoff`` ran in a fresh clone of commit ca7442b, with an empty build folder. It
synthesized the netlist once, built release 1.0 (``comal_mxu``) and the dense level
(``comal_mxu_dense``) side by side through the ECO stage, the GDS, the hand-off folders and the
project's own checks, and then ran the sign-off command on each level with the release bars, the
two runs side by side. Both ended SIGNOFF PASS. The make run took 62 minutes, of which
the two sign-off runs took about 45.

Release 1.0's layout came out as at its release: its DEF has the sha256 553009306880… of commit
5ba4fb5, its committed views equalled the built ones (rebuilt check), and the ECO stage printed
the same figures. The dense level's DEF has the sha256 3ec4e9a0222a… of the layout of its
sign-off record, and the record check of each level found every main figure within 2% of
runs/signoff.csv.

Sign-off reports
----------------

``comal_mxu``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  crossings    6 of 6 items passed, 479 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   13 of 13 items passed, 603 s
    PASS  corners      11 of 11 items passed, 604 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  rtl          6 of 6 items passed, 612 s
    PASS  routing      6 of 6 items passed, 773 s
    PASS  bench        16 of 16 items passed, 884 s
    PASS  macros       11 of 11 items passed, 956 s
    PASS  power        4 of 4 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1375 s
    PASS  gatesim      24 of 24 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  exceptions   3 of 3 items passed, 1803 s
    PASS  clocks       16 of 16 items passed, 1804 s
    PASS  constrained  19 of 19 items passed, 1805 s
    PASS  sdc          23 of 23 items passed, 1806 s
    PASS  mutants      2 of 2 items passed, 1905 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 786 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS comal_mxu: 31 passed; not applicable: frozen, antenna, levels

The faults of release 1.0's configuration, each planted in a copy of the project and its build::

    res_valid_no_reset | the command exited with 2 and printed 'res_valid unknown in'
    fill_pin_north | the command exited with 2 and printed 'fill_data[0] on the north edge, wanted west'
    def_cut_short | the command exited with 2 and printed 'no END DESIGN line'
    slvt_cells | the command exited with 2 and printed "is over the specification's 35%"
    feed_bank_turned | the command exited with 2 and printed 'outer_top pins face the channel: N, pins west'
    scan_flop_skipped | the command exited with 2 and printed '1 scan flops on no chain'
    scan_enable_tied_low | the command exited with 2 and printed 'scan_shift: FAIL, 1 of 16 chains'
    idle_window_swapped | the command exited with 2 and printed 'is empty or reversed'
    clock_net_without_parasitics | the command exited with 2 and printed 'clock nets have no parasitics'
    weak_gate_buffer | the command exited with 2 and printed 'is over the limit of 80 ps'
    idle_runs_sustained | the command exited with 2 and printed 'limit 12%: MISSED'

``comal_mxu_dense``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  crossings    6 of 6 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 596 s
    PASS  electrical   13 of 13 items passed, 596 s
    PASS  slack        36 of 36 items passed, 600 s
    PASS  corners      11 of 11 items passed, 600 s
    PASS  rtl          6 of 6 items passed, 696 s
    PASS  bench        16 of 16 items passed, 756 s
    PASS  macros       11 of 11 items passed, 833 s
    PASS  routing      6 of 6 items passed, 1112 s
    PASS  power        4 of 4 items passed, 1144 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  exceptions   3 of 3 items passed, 1582 s
    PASS  constrained  19 of 19 items passed, 1583 s
    PASS  clocks       16 of 16 items passed, 1584 s
    PASS  sdc          23 of 23 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  mutants      2 of 2 items passed, 1783 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS comal_mxu_dense: 30 passed; not applicable: frozen, antenna, levels, faults

The dense level has no ``[[fault]]`` entries. The planted faults test the project's own checks,
which run unchanged on both levels, so they stand in release 1.0's configuration alone.

The project's own checks in the same run::

    comal_mxu        eco: repair added 220 cells and resized 6
    comal_mxu        idle ratio 4.46% of full load, limit 12%: met
    comal_mxu        half-load ratio 55.74% of full load, limit 60%: met
    comal_mxu        scan_shift: PASS, 16 chains
    comal_mxu        reset_xprop: PASS
    comal_mxu        vt_share: PASS, SLVT share 0.9% of 52924 cells, limit 35%
    comal_mxu        skew: slow corner: PASS, skew 23.2 ps within 80 ps (the specification's)
    comal_mxu_dense  eco: no violation in either mode at either corner, nothing to change
    comal_mxu_dense  idle ratio 4.91% of full load, limit 12%: met
    comal_mxu_dense  half-load ratio 55.76% of full load, limit 60%: met
    comal_mxu_dense  scan_shift: PASS, 16 chains
    comal_mxu_dense  reset_xprop: PASS
    comal_mxu_dense  vt_share: PASS, SLVT share 2.8% of 53090 cells, limit 35%
    comal_mxu_dense  skew: slow corner: PASS, skew 21.4 ps within 80 ps (the specification's)

Release 1.0 against the dense level
-----------------------------------

The figures come from this run, except the bump feeds, which come from the run record "IR drop
fed from bumps" on the same layouts, and the global-route figures, which come from the routing
stage's log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``comal_mxu`` (release 1.0)
     - ``comal_mxu_dense``
   * - Die
     - 174.528 x 116.370 um, 20,310 um2
     - 159.570 x 106.380 um, 16,975 um2
   * - Core
     - 170.208 x 112.050 um, 19,072 um2
     - 155.250 x 102.060 um, 15,845 um2
   * - Utilization: synthesized cells and macros at the floorplan; placed cells, taps and macros
     - 54.0%; 60.4%
     - 65.0%; 72.6%
   * - Placed cells, cell area
     - 52,924, 7,509.3 um2
     - 53,090, 7,498.1 um2
   * - Setup WNS, slow corner, ``func`` (``clk``)
     - +122.2 ps
     - +141.5 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - Hold WNS, fast corner, both modes
     - +8.3 ps
     - +4.0 ps (``hclk`` to ``clk`` in ``shift``); +5.8 ps in ``func``
   * - Hold buffers from the layout; ECO repair
     - 2,965; 220 cells and 6 resized, for shift-mode hold between the clocks
     - 3,472; none
   * - Core skew, sign-off; mean ``clk`` latency, slow corner
     - 22.0 ps; 210.3 ps
     - 16.1 ps; 231.3 ps
   * - Mean ``hclk`` latency against ``clk``, slow corner
     - 65.4 ps against 208.9 ps (skew check)
     - 230.0 ps against 230.5 ps (skew check)
   * - IR drop VDD / VSS, fed over the M9 pins
     - 2.10% / 1.98% (8 M9 pins of each net)
     - 2.44% / 2.04% (8 M9 pins of each net)
   * - IR drop VDD / VSS, eight bumps per rail about 52 um apart, SRAM power as sign-off counts it
     - 4.77% / 3.91%
     - 4.58% / 3.66%
   * - The same, with the specification's SRAM power alone
     - 1.82% / 1.73%
     - 1.86% / 1.59%
   * - Standard-cell power at full load, typical corner
     - 25.609 mW
     - 25.810 mW
   * - Idle and half-load power, share of full load
     - 4.46%, 55.74%
     - 4.91%, 55.76%
   * - Block power as sign-off counts it, typical corner
     - 73.34 mW
     - 73.48 mW
   * - Wire length, sign-off
     - 225,280 um
     - 237,142 um
   * - Global route: overflow; usage; tightest cell
     - 0; 15.5%; 78%
     - 0; 20.2%; 88%
   * - SLVT share
     - 0.9%
     - 2.8%
   * - DRC: markers beyond a stock block's rules; stock markers in the sampled windows
     - 0; 16,522 in 44 of 216 windows
     - 0; 16,670 in 36 of 176 windows
   * - LVS; router's check
     - pass; 0
     - pass; 0

The dense level draws 0.8% more standard-cell power at full load, with 5% more wire. Its idle
power rises from 1.143 to 1.267 mW, almost all in the clock network (0.665 to 0.773 mW). The
branch to the gate-enable registers grew most, from 0.033 to 0.100 mW, and the fabric clock's
branch, with its six delay buffers, from 0.045 to 0.058 mW (idle groups of the power-ratio
reports). Its setup slack is better, with each row's cells kept together by the fences and a
narrower array.

Not run here: the drc check on further windows, which the run record "DRC coverage of the
sampled windows" covers as far as it goes, and a bump feed other than the eight-bump array on
release 1.0.
