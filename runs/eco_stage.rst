ECO stage and scan enable in shift mode
=======================================

The flow gained an ECO stage after routing (flow/comal_mxu/eco.tcl), and the shift mode's
constraints stopped holding ``scan_en``. Both were run on the layout of commit 79c1c49, which
holds the drain change of the same review.

ECO stage
---------

The stage reads the routed database and extracts its wires. It times the functional and the
shift constraints, each at the slow and the fast corner, in one session with four scenes, and
counts slew, capacitance and fanout misses. With nothing failing it writes the database
unchanged. Otherwise it removes the fillers, repairs setup by sizing and buffering (no pin
swaps, gate copies, logic rebuilds or cell moves), repairs hold to a margin of 2 ps, legalizes
only the new and resized cells, takes the wires off every net of a changed cell, routes those
nets again in an incremental route, fills the rows and runs the router's check. It prints the
figures before and after and fails on any marker, wiring fault or miss that is left.

``make eco-trial`` plants a violation in a copy of the routed block. It takes the hold buffers
out of the ten closest hold paths at the fast corner, routes the merged nets again and checks
that hold now fails (tests/eco/plant_hold_violation.tcl). The stage then runs on that copy.

::

  plant: hold slack 8.6 ps before
  plant: taking out 8 hold buffers: hold4068 hold4082 hold4032 hold4040 hold4046 hold4037 hold4042 hold4048
  plant: hold slack -3.2 ps after
  eco: 57 nets touched, 7 wires taken off
  eco: 52404 cells, 0.9% SLVT
  eco: 0 markers of the router's check, 0 wiring faults

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before (ps)
     - Hold before (ps)
     - Setup after (ps)
     - Hold after (ps)
   * - func, slow
     - +113.1
     - +6.3
     - +113.1
     - +27.8
   * - func, fast
     - +347.7
     - -3.2
     - +347.7
     - +9.2
   * - shift, fast
     - +766.4
     - -3.2
     - +766.4
     - +9.2

The repair added 18 cells to the 52,386 of the routed block and took 25 s. A first trial that
repaired hold to the layout's own margin of 10 ps added 924 cells, since many ends that pass
lie between 0 and 10 ps on extracted wires. The ECO margin is 2 ps because the stage times the
same extracted wires that sign-off reads (8.6 ps here against 8.3 ps at the last sign-off).

Scan enable in shift mode
-------------------------

The shift constraints held ``scan_en`` at 1, so no mode timed its tree or the capture after
the last shift. Now ``scan_en`` is an input with the shift budget (4 ns against ``clk``) and
only ``scan_mode`` is held. A first version timed ``scan_en`` against both clocks and cut the
mixed pairs with false paths. Sign-off's constrained check failed it, because those false
paths left paths between the clocks without a bound::

  FAIL  constrained  18 of 19 items passed
        fail crossings/shift: clk to hclk: no bound on the paths to u_regs.core_flush_acknowledge$_SDFF_PP0_/SE, ...

In shift mode both clocks come from one tester clock in phase, so the final version times
every path between them as a single-cycle path at 10 ns, hold included, with no exception.
That showed hold misses on the write-pointer synchronizer, whose hclk launch is about 70 ps
earlier than its clk capture at the fast corner::

  u_seq.u_write_sync.capture[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  149.13   80.24  -68.89 (VIOLATED)
  worst slack min -68.9
  tns min -1354.3

The ECO stage repaired them on the routed block:

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold before (ps)
     - Hold after (ps)
   * - shift, slow
     - -89.4
     - +27.8
   * - shift, fast
     - -68.9
     - +9.2
   * - func, fast
     - +8.6
     - +9.2

The repair added 220 buffers and resized 6 cells, with a clean router check. The functional
crossings keep their 1 ns bound and lost no slack that matters. The layout's own repair
before the ECO stage still uses the functional constraints with free scan controls, so every
layout run repeats this repair in the ECO stage. Moving the shift mode's hold into the
layout's repair would avoid that, and was not done.
