Comal-MXU release 1.0
=====================

Release 1.0 is the Comal-MXU hard macro as it goes to chip integration: one flat ASAP7 block,
``comal_mxu``, with an 8 x 5 array of FP8 processing elements, exact 96-bit accumulation and
eight SRAM macros, closed at 900 MHz on ``clk`` and 500 MHz on ``hclk``. The release commit is
tagged ``v1.0``.

Contents
--------

* The RTL, frozen at commit ce3a578 and changed since only by the drain cleanup of review row
  LR-5, with its self-checking testbench, reference model and test cases.
* The constraints of each mode in ``sdc/``, and the layout scripts in ``flow/``: floorplan,
  power grid, scan, placement, clock tree, routing, the ECO stage and the hand-off views.
* The text views in ``views/``: the LEF abstract, the Liberty view at the slow, typical and fast
  corners, and the SDC of each mode written against the built tree. Sign-off holds them equal to
  the build.
* ``make handoff``, which builds the GDS, the final netlist, the SPEF at each corner and the
  power reports of the idle, half-load and sustained workloads beside those views, in
  ``build/comal_mxu/handoff``, with a list of each file, its rule and the commit.
* The specification, the interface, the microarchitecture, the integration notes and the
  review table in ``doc/``, and the run records in ``runs/``.

Figures
-------

The figures come from ``make signoff`` on a clean checkout of the release commit 5ba4fb5, which
ran the sign-off command with the release bars and ended SIGNOFF PASS, and from the project's
own checks in the same run (run record "Release 1.0 sign-off from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``clk`` and ``hclk``, slow corner
     - +122.2 ps and +583.7 ps in ``func``; over 5.5 ns in ``shift``
   * - Hold slack, ``clk`` and ``hclk``, fast corner
     - +8.3 ps and +10.4 ps in both modes
   * - Core-domain skew
     - 23.2 ps at the slow corner (limit 80 ps)
   * - Sustained MAC efficiency
     - 96.76% (limit at least 95%)
   * - Idle and half-load power, typical corner
     - 4.46% and 55.74% of 25.609 mW (limits 12% and 60%)
   * - Static IR drop, fed over the M9 pins
     - 2.10% on VDD, 1.98% on VSS (limit 3%)
   * - Die
     - 174.528 x 116.370 um, 20,310 um2
   * - Placed cells, SLVT share
     - 52,924, 0.9%
   * - DRC, LVS, router
     - nothing beyond a stock block's rules, LVS passes, 0 router violations

Known limits
------------

* The kit ships no layout for either SRAM. The GDS places them by name and defines no
  structure for them, so chip assembly must supply both before its own DRC, LVS and mask data.
  The block's DRC and LVS did not check any SRAM layout.
* The SRAMs have one typical timing view, used at every corner with a 10% derate, and their
  power is the specification's estimate. Every figure on an SRAM path, the power figures and the
  IR drop are estimates until real views exist.
* The IR drop meets 3% with the supply fed over every M9 pin shape. With bumps about 52 um
  apart and the SRAM power as the sign-off command counts it, the drop inside the block was
  estimated at 4.80% (runs/grid_drc_ir.rst). Chip integration must feed the M9 pins densely.
* The sign-off DRC check runs the kit's deck on 44 of the die's 216 windows.
* The shift mode takes ``clk`` and ``hclk`` from one tester clock, in phase. Skew between the two
  clock pins at the chip level is not covered, and capture at the functional rate is not
  constrained.
* Two control mutants survive (an arbiter order in RMW unit 1 and a PE slot tag), because no
  port traffic within the specification can show them (runs/mutants.rst).
* The four-state reset run passes whether the gated registers see the reset at the first or the
  second core edge, so that threshold is only weakly tested there. The gate-level runs from all
  ones cover the forced gate enables.
* The placement is not fenced by unit. PE row 0 lies at mid-height beside the feeder banks and
  row 4 partly in the upper half, against the row order of the specification's floorplan. Timing
  and skew meet their limits with it, and the rows were left where the placer put them.
* The SPEF files of the three corners come from the kit's one set of extraction rules, so they
  hold the same values.
