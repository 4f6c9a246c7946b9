The project's own checks
========================

These checks cover what the sign-off command does not measure. Each ran on the routed layout at
five columns (commit 88873b7) and passed, and each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the layout
     - Bad input and what it printed
   * - Scan shift through every chain (``make scan-check``)
     - 8,845 scan flops; chains 0 to 14 hold 578 or 579 flops on clk, chain 15 holds 165 on
       hclk; a walking 1, a walking 0 and 256 pseudo-random bits came out of every chain
       after its length, with its inversion
     - One SI pin reconnected to skip a flop: the trace stopped with "1 scan flops on no
       chain", and the simulation alone showed 188 mismatches on chain 3. One SE pin tied
       low: 217 mismatches on chain 3.
   * - Four-state reset run (``make xprop-check``)
     - From an unknown start through both resets, no control output unknown after reset;
       6 result beats and 121 read data phases checked
     - An RTL copy without the reset of ``res_valid`` by ``port_reset_n``: 237 unknown
       ``res_valid`` samples
   * - SLVT share (``make vt-check``)
     - 1.2% of 52,733 cells (limit 35%), utilization 60.4% of the core with taps
     - A DEF with SDFHx1, INVx1 and AO32x1 turned SLVT: 57.0%, failed. A DEF cut short:
       "no END DESIGN line"
   * - Floorplan and scan targets (``make place``, in CI)
     - Utilization, halos, bank orientations, pin edges, pin and grid layers, 16 chains
     - A DEF with ``fill_data[0]`` on the north edge: "fill_data[0] on the north edge, wanted
       west". A DEF with the outer B bank turned to N: "pins west"
   * - Core-domain skew over every clk sink (``make skew-check``)
     - 8,692 sinks (8,680 register clock pins and 12 SRAM clock pins); skew 17.6 ps slow,
       12.7 ps typical, 10.8 ps fast (limit 80 ps)
     - A DEF copy with the root buffer under ``g_gate[5]`` turned from BUFx24 to BUFx2:
       "skew 163.4 ps is over the limit of 80 ps (the specification's)". A SPEF without one
       clock net: "1 of 390 clock nets have no parasitics"
   * - Power ratios (``make power-check``)
     - See power_ratios.rst
     - See power_ratios.rst

Not covered: the four-state run passes whether the gated registers take the reset at the first
or the second core edge, because the clock-gate model turns an unknown enable into a rising
edge, so the two-edge reset threshold is only weakly tested there. The sign-off gate-level runs
from all ones cover the gates' forced enables.

Faults planted by sign-off
--------------------------

Each bad input above is now a ``[[fault]]`` in signoff/comal_mxu.toml, so the sign-off command
plants it in a copy of the project and its build and requires the check to fail with its own
message. The RTL fault runs in every sign-off run, and the ten that need the layout run at a
release (``release = true``). Patches are in tests/faults/ with a first line that says they are
deliberate test bugs, and small scripts there damage a built netlist, DEF or SPEF in the copy.
Each layout fault lists the built files that make hashes (``needs``), so the copy rebuilds no
layout stage.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What the check printed
   * - One SI pin moved past a flop
     - ``make scan-check``
     - "1 scan flops on no chain"
   * - One SE pin tied to 0
     - ``make scan-check``
     - "scan_shift: FAIL, 1 of 16 chains" (153 mismatches, chain 12)
   * - ``res_valid`` without its reset (RTL patch)
     - ``make xprop-check``
     - "res_valid unknown in 237 samples"
   * - SDFHx1, INVx1 and AO32x1 turned SLVT
     - ``make vt-check``
     - "SLVT share 53.0% of 52704 cells is over the specification's 35%"
   * - Final DEF cut in half
     - ``make vt-check``
     - "no END DESIGN line"
   * - ``fill_data[0]`` on the north edge
     - ``make check-floorplan``
     - "fill_data[0] on the north edge, wanted west"
   * - Outer B bank turned to N
     - ``make check-floorplan``
     - "outer_top pins face the channel: N, pins west"
   * - Root buffer under ``g_gate[5]`` turned to HB1xp67
     - ``make skew-check``
     - "skew 111.5 ps is over the limit of 80 ps" (slow corner)
   * - One clock net taken out of every SPEF
     - ``make skew-check``
     - "1 of 411 clock nets have no parasitics"
   * - Idle window reversed in the bench (patch)
     - ``make power-check``
     - "the window from 2119.233 ns to 119.433 ns is empty or reversed"
   * - Idle run sends the sustained workload (patch)
     - ``make power-check``
     - "idle ratio 100.00% of full load, limit 12%: MISSED"

Two findings came with them. The floorplan check's stamp hashed the placed database but not
the placed DEF that it reads, so a damaged DEF with an up-to-date verdict passed. The stamp now
hashes the DEF as well. The skew input of the table above no longer fails on the current
layout: the root buffer under ``g_gate[5]`` turned to BUFx2 gives 38.1 ps, and all 29 buffers
under that gate at BUFx2 give 75.8 ps, because the gated subtree's buffers after the root carry
the load. The fault therefore uses HB1xp67, which gives 111.5 ps at the slow corner (72.5 ps
typical, 53.0 ps fast). These figures come from trial runs of the faults group on the layout of
commit 056db56 with the drain change; the release run in runs/ gives the verdict on the release
layout.

Checks added with the low-power level
-------------------------------------

The low-power level brought three changes to the own checks. Each was seen failing on a bad or
unfinished input before it passed on the level's layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input and what it printed
   * - Idle block power with the SRAM views at most 4.0 mW (``make power-check``, low-power
       level only)
     - The dense level's power folder of the release 1.1 layout, read with the limit: "idle block
       power with the SRAM views 31.354 mW, limit 4 mW: MISSED", exit 1
   * - Skew check with the level's clock gates (``make skew-check``)
     - The first run on the low-power level read release 1.0's settings: "123 clock gates on the
       network, not 13". On the layout of commit da7ef6a it refused 14 clock nets whose buffers had
       lost their loads when bank gates moved up their groups' subtrees: "14 of 623 clock nets
       have no parasitics, such as clknet_leaf_2__009396_". The flow now removes such buffers.
   * - Hold-buffer breakdown (``scripts/hold_buffers.tcl``)
     - The dense level's placed DEF, which has no hold buffer: "no hold buffer (no cell named
       hold<N>)" in every scene, exit 1. On the low-power level's first layout it stopped on
       buffers in front of the SRAM gates' enables, whose group it did not know, until the gates
       were given the group of their clock.

The energy per MAC that the power check now reports comes from the sustained run's
``mac_efficiency_pct``, and the check stops if that line is missing or repeated. The low-power
level's power folder with that line taken out of the sustained run's log gave
"run.log: 0 lines of mac_efficiency_pct, one expected", exit 1.
