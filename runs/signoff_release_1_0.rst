Release 1.0 sign-off from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 5ba4fb5, the release commit, with an empty build
folder. It rebuilt synthesis, the floorplan, placement, the clock tree, routing, the ECO stage,
the GDS and every hand-off view, ran the power-ratio check and the project's own checks, and
then the sign-off command with the release bars. The command planted the eleven faults of the
project's own checks and ended SIGNOFF PASS. The make run took 55 minutes in all, of which the
sign-off command took about half an hour. Its layout equals the one of the sign-off record at commit 9ebb427: the ECO stage printed
the same figures, the committed views equalled the built ones, and the record check found every
main figure within 2% of runs/signoff.csv.

Sign-off report, from the command's output::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  slack        36 of 36 items passed, 283 s
    PASS  crossings    6 of 6 items passed, 337 s
    PASS  rtl          6 of 6 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 621 s
    PASS  routing      6 of 6 items passed, 707 s
    PASS  power        4 of 4 items passed, 1325 s
    PASS  constrained  19 of 19 items passed, 1384 s
    PASS  clocks       16 of 16 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  gatesim      24 of 24 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 1814 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 704 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS comal_mxu: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners (``clk``, ``func``, slow)
     - 122.2 ps
   * - Setup slack of ``hclk`` in ``func``, and of the crossings against their 1 ns bound
     - 583.7 ps, 373.9 ps (slow corner)
   * - Setup slack in ``shift`` at 10 ns
     - 5,545.1 ps (``hclk``), 5,545.7 ps (``clk``)
   * - Hold slack, fast corner, both modes
     - 8.3 ps (``clk``), 10.4 ps (``hclk``)
   * - Clock skew and mean latency of ``clk`` (sign-off)
     - 22.0 ps, 210.3 ps
   * - Port registers from the mean arrival
     - 11.6 ps
   * - Static IR drop, fed over the M9 pins
     - 2.10% (14.7 mV) on VDD, 1.98% (13.8 mV) on VSS
   * - Power of the sustained workload, typical corner
     - 73.34 mW, of which 48.15 mW is SRAM power as the command counts it
   * - Die, placed cells, cell area, utilization with taps and macros
     - 20,310 um2, 52,924, 7,509.3 um2, 60.4% of a 19,072 um2 core
   * - Sustained MAC efficiency; coverage; mutants
     - 96.76%; 100% of lines and branches; 100% of all, 90% of control
   * - DRC, router
     - 0 markers beyond a stock block's rules (16,522 in stock rules, on 44 of 216 windows); 0

The per-clock slacks are the worst paths of each clock group in the command's setup and hold
reports of each mode and corner.

The faults, each planted in a copy of the project and its build::

    res_valid_no_reset | the command exited with 2 and printed 'res_valid unknown in'
    def_cut_short | the command exited with 2 and printed 'no END DESIGN line'
    fill_pin_north | the command exited with 2 and printed 'fill_data[0] on the north edge, wanted west'
    slvt_cells | the command exited with 2 and printed "is over the specification's 35%"
    feed_bank_turned | the command exited with 2 and printed 'outer_top pins face the channel: N, pins west'
    scan_flop_skipped | the command exited with 2 and printed '1 scan flops on no chain'
    scan_enable_tied_low | the command exited with 2 and printed 'scan_shift: FAIL, 1 of 16 chains'
    idle_window_swapped | the command exited with 2 and printed 'is empty or reversed'
    clock_net_without_parasitics | the command exited with 2 and printed 'clock nets have no parasitics'
    weak_gate_buffer | the command exited with 2 and printed 'is over the limit of 80 ps'
    idle_runs_sustained | the command exited with 2 and printed 'limit 12%: MISSED'

The project's own checks in the same run::

    eco: repair added 220 cells and resized 6
    idle ratio 4.46% of full load, limit 12%: met
    half-load ratio 55.74% of full load, limit 60%: met
    scan_shift: PASS, 16 chains
    reset_xprop: PASS
    vt_share: PASS, SLVT share 0.9% of 52924 cells, limit 35%
    skew: slow corner: PASS, skew 23.2 ps within 80 ps (the specification's)
    skew: typical corner: PASS, skew 13.5 ps within 80 ps (the specification's)
    skew: fast corner: PASS, skew 13.2 ps within 80 ps (the specification's)

Power reports
-------------

The three workloads at the typical corner (W), from the power-ratio check. The hand-off
folder holds the whole reports.

full::

    Group                    Internal    Switching      Leakage        Total
    Sequential           1.060506e-02 1.281804e-03 2.317997e-05 1.191005e-02  21.4%
    Combinational        3.911698e-03 4.783313e-03 3.393574e-05 8.728947e-03  15.7%
    Clock                1.960306e-03 3.008104e-03 1.739403e-06 4.970149e-03   8.9%
    Macro                2.909209e-02 0.000000e+00 1.031200e-03 3.012329e-02  54.1%
    Total                4.556883e-02 9.073181e-03 1.090072e-03 5.573208e-02 100.0%
    Standard cells, the 8 SRAM macros left out: 2.560916e-02

half::

    Sequential           5.833025e-03 6.663746e-04 2.403338e-05 6.523433e-03  14.7%
    Combinational        2.104418e-03 2.567257e-03 4.250856e-05 4.714184e-03  10.6%
    Clock                1.227076e-03 1.806339e-03 2.286680e-06 3.035702e-03   6.8%
    Macro                2.908996e-02 0.000000e+00 1.031200e-03 3.012116e-02  67.8%
    Total                3.825452e-02 5.039959e-03 1.100010e-03 4.439449e-02 100.0%
    Standard cells, the 8 SRAM macros left out: 1.427339e-02

idle::

    Sequential           3.809439e-04 0.000000e+00 2.490808e-05 4.058520e-04   1.3%
    Combinational        9.918103e-06 9.013428e-06 5.332362e-05 7.225515e-05   0.2%
    Clock                2.924619e-04 3.691096e-04 3.014847e-06 6.645864e-04   2.1%
    Macro                2.905491e-02 0.000000e+00 1.031200e-03 3.008611e-02  96.3%
    Total                2.973824e-02 3.781230e-04 1.112399e-03 3.122876e-02 100.0%
    Standard cells, the 8 SRAM macros left out: 1.142698e-03

Not covered
-----------

* The DRC check ran the kit's deck on 44 of the die's 216 windows.
* The GDS defines no structure for the two SRAMs, so DRC and LVS saw them as black boxes with
  their LEF pins.
* SRAM timing rests on one typical view with a 10% derate, and SRAM power on the
  specification's estimates, so the figures that involve them are estimates.
* The IR drop was judged fed over every M9 pin shape. A bump feed is not configured, and the
  estimate for bumps about 52 um apart is in runs/grid_drc_ir.rst.
* Two control mutants survive, as runs/mutants.rst explains.
