Release 1.7: reset corners mended on every level
================================================

Three faults in the RTL that every level shares were mended in the frozen sources and so in A1's
and B1's patched copies. Every level was then synthesized and laid out again from its mended
netlist with the same outline, pins and macro places, and signed off with ``--record``. The masks
check and one constraint's reason were corrected on the way.

The three faults
----------------

**fill_ready and res_valid after the first edge of power-up.** The clock-gate enables are
registers that take the reset one edge late, so where the fill or drain group's enable register
powered up at 0, that gated clock had no first edge and ``fill_ready`` or ``res_valid`` kept its
power-up value after the first edge that sampled ``rst_n`` low. The four-state run could not show
it, since the gate model turns an unknown enable into an edge. Every gate's enable is now ORed with
``~rst_n`` (``gate_open`` in ``comal_mxu``). The reset bench's power-up runs start from random
two-state values and from the enable registers forced to 0 with both port registers at 1. On the
RTL before the change::

    reset_corner: FAIL at 1.111 ns in power-up: fill_ready 1 and res_valid 1 after clk edge 1, which sampled rst_n low

in 19 of seeds 1 to 60 and in the forced run; after it, every run passes.

**A DESC write queued at an edge that samples hresetn low.** ``desc_accept`` had no ``hresetn``
term, so a write whose wait state ended at such an edge advanced the write pointer and wrote its
entry while the fabric reset's flush request rose at the same edge. In RTL simulation both reach
the core at one edge, but in silicon the pointer can arrive first. ``desc_accept`` now has the
term. The bench's check of the pointer at every such edge, before::

    reset_corner: FAIL at 64.370 ns in case 0: write pointer moved from 000 to 001 at hclk edge 32, which sampled hresetn low

in all ten cases (idle, and zero to three descriptors behind a running tile, with ``hresetn`` low
for one and for three edges); after it, none. No check at the ports could see this fault, because
the flush removes the entry in simulation either way.

**acknowledge_after_clear on one-cycle core resets.** A one-cycle core reset clears the fabric
acknowledge one edge after ``core_reset_n`` was 0, when the disable term no longer holds, and the
assertion compared that fall with a read pointer cleared less than five cycles before. The fall is
the reset's own, and the core's request hides the queue meanwhile, so the assertion gained the term
``$past(core_reset_n)``. On the RTL before, the bench's sweeps stop at::

    ERROR: .../rtl/comal_seq.sv:496: [ProcAssertFail] ... Scope: comal_reset_tb.dut.u_seq.acknowledge_after_clear

failing in 20 of 32 cases of power-up with a late one-cycle reset and in 12 of 35 cases of a
one-cycle reset near the end of a fabric reset at 1.111 ns (18 of 32 and 12 of 35 at 909 ps). After
it every case passes, with the block back in order at the ports after each.

``make reset-check`` runs the 23 runs on a level's RTL in about 10 s; CI runs it on every RTL.

Rebuilding the levels
---------------------

The first rebuild moved release 1.0's and the dense level's pins, because the pin placer follows
the placement, and with them every level that copies the dense level's view. Release 1.0 and the
dense level now copy their pins from their own committed views, and every rebuilt LEF kept its
level's pins byte for byte.

The review of the change (design review, rows DR-37 to DR-41) found that placement no longer put
each gate's enable register beside its gate: the walk back from the gate stopped at the new two-input
gate and logged "enable from logic" for all 13 gates, leaving the registers 42 to 102 um away on A0
and the speed grade. The walk now follows the input that a register drives, and every level was laid
out again.

Global routing of the rebuilt layouts left gcells one track over the adjusted capacity on M6, each
with tracks free at the full capacity, where the flow had stopped on any:

.. list-table::
   :header-rows: 1

   * - Level
     - Over capacity
     - Place and cause
     - Setting
   * - dense, first rebuild
     - 1 gcell
     - over the south-east register file, where M6 is the only horizontal layer, three of its read
       address nets
     - one may pass (the later rebuild had none)
   * - speed grade
     - 1 gcell
     - (83.2, 42.8) um in the middle of the array, two row gates' clock trunks
     - one may pass, which A0 reads
   * - A1
     - 4 gcells
     - the same strip at y = 43 um, beside the core clock's root trunk
     - four may pass

Detailed routing left no marker on any of them.

The rebuilt speed grade failed sign-off's hold by -0.27 ps at the fast corner on one end
(``u_pe.odd_value[9]`` of row 6 into ``g_rmw[1].u_rmw.entry[113]``), where its ECO stage, on the
router's own extraction, had read +2.3 ps. A0 had met the same gap of about 2.2 ps by extracting as
sign-off does, and the setting moved to the speed grade. Its ECO stage then read +1.7 ps.

A1 and B1
---------

A1's netlist patch finds A0's nets by structure and stopped on the mended A0::

    Error: comal_mxu_a1.tcl, 285 patch: net _010349_ is driven by _048977_ (INVx2_ASAP7_75t_L), not by AND2

B1's patch reads 49 signals of release 1.6's B0 by net name; a structural match of the two B0
netlists to depth 5 found 22 of them, and the queue enables now carry the ``hresetn`` term. Both
levels are therefore laid out from their own netlists in their base levels' floorplans, and their
metal-only changes run at commit d9229f1 on release 1.6's A0 and B0. This loses the base-layer
masks that A1 and B1 shared with A0 and B0 (review row DR-37), and stays open.

The masks check now fails on any metal or via layer outside a revision's allowance. On two GDS files
that differ by one M1 rectangle, with B1's allowance::

    changed masks: metal and via layers outside the allowance that differ: M1
    changed masks: FAIL: 1 metal or via layers differ outside the allowance: M1

On release 1.6's B0 and B1, rebuilt at commit d9229f1 to their released DEFs (b4b917be and
8a733fa6)::

    changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5
    changed masks: base layers that differ: none
    changed masks: allowed: M2 M3 M4 M5 V1 V2 V3 V4
    changed masks: PASS

and with M5 left out of the allowance it ends "FAIL: 1 metal or via layers differ outside the
allowance: M5". On release 1.6's A0 and A1, rebuilt at the same commit to their released DEFs
(53e1ff96 and 89bdeff2), with A1's allowance of M2 to M7 and V1 to V6::

    changed masks: metal and via layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    changed masks: base layers that differ: none
    changed masks: metal and via layers outside the allowance that differ: none
    changed masks: PASS

The check ran with this commit's script on those layouts; at commit d9229f1 itself the script
takes no allowance.

The raw reset into the gates
----------------------------

Every gate's enable is now a port path of ``rst_n``. The gate's clock arrives ahead of the
reference register, and the worst path from ``rst_n`` into a gate's enable, read with OpenSTA on each
final netlist with its slow SPEF, functional constraints and the 5% derate, keeps:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack, ps
   * - 1.0
     - +176.0
   * - dense
     - +183.6
   * - low-power
     - +137.7
   * - speed grade
     - +72.7
   * - A0
     - +49.0
   * - A1
     - +63.1
   * - B0
     - +92.3
   * - B1
     - +94.5

Figures
-------

Each level's ``--record`` run on its rebuilt layout gave SIGNOFF PASS, against release 1.6's
record (``runs/signoff.csv`` at commit d9229f1). Setup is the slow corner's in ``func``, hold the
fast corner's in both modes. Release 1.0's and the dense level's standard-cell power is no goal
of theirs and was not recorded in release 1.6.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, ps (1.6 / 1.7)
     - Hold, ps
     - Standard-cell power, mW
     - Block power, mW
     - Cell area, um2
   * - 1.0
     - 122.2 / 147.7
     - 8.27 / 8.75
     - / 25.34
     - 73.34 / 73.50
     - 7,509.3 / 7,540.4
   * - dense
     - 141.5 / 144.9
     - 4.00 / 6.97
     - / 25.31
     - 73.48 / 73.47
     - 7,498.1 / 7,521.2
   * - low-power
     - 37.0 / 31.3
     - 7.10 / 6.58
     - 22.00 / 22.25
     - 59.85 / 60.10
     - 7,317.7 / 7,359.6
   * - speed grade
     - 46.3 / 46.7
     - 1.77 / 1.77
     - 26.50 / 26.79
     - 72.57 / 72.85
     - 7,232.4 / 7,233.6
   * - A0
     - 45.3 / 45.2
     - 8.84 / 6.51
     - 27.23 / 27.57
     - 73.30 / 73.63
     - 7,464.4 / 7,408.9
   * - A1
     - 45.3 / 42.3
     - 9.00 / 9.02
     - 27.23 / 27.52
     - 73.30 / 73.59
     - 7,464.4 / 7,477.7
   * - B0
     - 38.8 / 28.9
     - 6.05 / 6.36
     - 26.60 / 27.49
     - 73.90 / 74.79
     - 7,259.9 / 7,296.9
   * - B1
     - 38.8 / 49.7
     - 6.00 / 6.16
     - 26.61 / 27.02
     - 73.90 / 74.32
     - 7,259.9 / 7,319.5

B0's setup fell from +38.8 to +28.9 ps and its block power rose by 0.89 mW to 74.79 mW, within its
76.0 mW limit. B1's first rebuilt layout failed the hold goal at 5.85 ps on ``write_sum`` into the
south-east register file's data pins, where its ECO stage, at B0's floor of 6.5 ps, read 6.5 ps;
with a floor of 7.0 ps and an aim of 7.5 ps its sign-off hold is +6.16 ps. Of B0's 1,369 hold
buffers, 103 (7.5%) are not needed for 6 ps of hold at the final extraction (``HOLD_MARGIN=6
scripts/hold_buffers.tcl``), within the 10% target.

Not checked
-----------

* The reset bench's check of the write pointer reads a register inside the design, and the bench
  runs in the project's simulator alone, not in Verilator. Its power-up runs rest on the
  simulator's two-state start, which it marks as a trial feature.
* A metal-only change of the mended A0 and B0 was not attempted (DR-37).
