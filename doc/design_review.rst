Comal-MXU design review
=======================

The plan was reviewed against the requirements before design work, by readers who had no
part in it. They worked concrete cases through it and recomputed its budgets. Rows DR-1 to
DR-10 are the faults they showed, and rows SR-1 to SR-4 come from a second review of the same
kind. Each fix is part of the specification. The status says which test or run covering a row
has passed, and what has not run.

The plan was sized at 4 columns and gave the two-beat fill for 5 and 6 columns. These figures
were recomputed and held: every FP8 product fits the FP16 significand, the 96-bit sum has its
LSB at 2^-39 and a range of 2^56, A and B meet at PE (r, c) after r + c cycles, a row drains
in about 40 cycles of its 64-cycle chunk at 4 columns (56 at 6), the RMW read-after-write
distance is one chunk, eight K = 1024 tiles run at about 97.6% at 4 columns, the outline is
about 168 x 112 um at 54% at the estimated area, and the pins fit their edges. The first
synthesis set the column count to 5, and the specification derives the figures that moved
with it: a row drains in about 50 cycles, eight K = 1024 tiles run at about 97%, and the
outline is about 174.5 x 116.4 um. The sustained run measured 96.76% at commit ce3a578.

The bench runs named below passed on the RTL at commit ce3a578, with 5 columns, under the
sign-off command's bench check. Every sign-off run since has also passed them on the synthesized
and the final netlists (gate-level check).

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - Power-up with ``rst_n`` low and no tile queued. Every clock gate is off, so the gated
       registers never see the reset. Valid bits, ``fill_ready`` and ``res_valid`` stay
       unknown, or 1 from an all-ones start, and fill beats can be taken in reset. A group
       that is gated when a reset arrives in mid-traffic keeps its state.
     - Every gate enable is forced on while ``rst_n`` or either register of its two-stage
       pipeline is 0, and ORed with ``~rst_n`` at the gate, so the gates open at the first
       edge that samples ``rst_n`` low, whatever the enable registers powered up to.
     - Four-state simulation with no control output unknown after reset. Gate-level runs
       from an all-ones start. A core reset during an M = 4 tile. Power-up from random
       two-state starts and from enable registers forced to 0 with the port registers at 1,
       with ``fill_ready`` and ``res_valid`` checked after the first edge.
     - Passed: the core reset during an M = 4 tile (core reset run), the four-state reset
       run (``make xprop-check``), which holds both ports at 0 from the first edge, the
       reset bench's 16 random two-state power-ups and its forced power-up (``make
       reset-check``) on every RTL, and the sign-off gate-level runs of every bench run on
       the synthesized and final netlists from three random starts and from all ones. Until
       release 1.7 the enables were registers alone, and the reset bench's power-up runs
       fail on that RTL (``fill_ready`` and ``res_valid`` at 1 after edge 1 in 19 of 60
       seeds).
   * - DR-2
     - high
     - An E4M3 tile followed by an E5M2 tile. PE (7,3) works on the old tile 10 cycles after
       PE (0,0) starts the new one, so a broadcast format makes it read byte 0x7C as E5M2
       infinity and send NaN for a finite output. RMW units that switch slot at the
       sequencer's boundary lose the last chunk, or add the next tile's first chunk to it.
     - The A format travels east with A and the B format south with B. Chunk sums carry
       slot, first-chunk and last-chunk tags, and the RMW units act on the tags alone.
     - Back-to-back tiles that change both formats and M at every tile.
     - Passed (formats and short-tiles runs)
   * - DR-3
     - high
     - An M = 8 tile followed by an M = 4 tile. RMW unit 1 is gated while rows 4 to 7 still
       drain the old tile and the drain still reads its slot, so the drain hangs or sends
       partial sums. A 256x64 bank changes between fill and compute every segment, so the
       gate of either role loses its writes or reads. After the last tile, the idle RMW unit
       stops the drain's reads.
     - Each enable follows the work pending in its group, never the current M alone. The
       SRAM clock pins are not gated, and chip enables keep idle SRAMs quiet.
     - The mixed-M tiles of the formats run. The sustained run ending in idle, and the first
       tile after idle.
     - Passed (formats, sustained and idle runs)
   * - DR-4
     - high
     - A two-register synchronizer on ``hresetn`` releases the slave two hclk edges after the
       AHB master. ``hreadyout`` is 1 in reset, so the first write after reset gets OKAY and
       is lost.
     - ``hresetn`` is a timed synchronous input that resets the slave directly. ``rst_n`` is
       timed as well, and ``fill_ready`` and ``res_valid`` are 0 after every edge that
       samples ``rst_n`` low and for two cycles after its release.
     - A ``DESC`` write in the first hclk cycle after ``hresetn`` rises, read back. A fill
       beat offered in the first clk cycle after ``rst_n`` rises.
     - Passed (fabric reset and core reset runs)
   * - DR-5
     - high
     - Reset states crossing as plain levels. A ``DESC`` write in the two or three hclk cycles
       before hclk sees a core reset gets OKAY and is silently dropped. A one-cycle core
       reset falls between hclk edges, so the read pointer returns to 0 while the write
       pointer stays at 3, and three stale descriptors run again. A fabric reset while the
       sequencer takes a descriptor hands it a cleared entry.
     - A request and acknowledge handshake empties the queue and clears both pointers
       together. ``DESC`` writes get ERROR and ``LEVEL`` reads 0 during the handshake, and
       ``DROPPED`` records descriptors lost to a core reset.
     - One-cycle and long core resets in mid-traffic with descriptors queued. A fabric reset
       while the sequencer takes a tile. ``DESC`` writes inside the handshake.
     - Passed (core reset and fabric reset runs)
   * - DR-6
     - high
     - Stages sized to 950 ps. Scan-flop clock-to-output (72 to 90 ps) and setup (20 to 28 ps)
       at SS, about 65 ps of OCV and up to 80 ps between gated groups leave the FP16
       align-and-add stage 50 to 120 ps short. Stages into SRAM inputs lose a further 250 ps
       to setup and hold buffers.
     - Stages are sized to 850 ps, and to 600 ps into SRAM pins, with addresses and data
       registered before the pins.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, within 5% of
       the period at the trial netlist.
     - Met on the first routed layout at ce3a578 (``make final``): setup +136.7 ps at the
       slow corner, hold +8.8 ps at the fast corner, in ``func``. The sign-off slack check
       passed in both modes at every corner (setup slack 143.4 ps, hold slack 8.4 ps).
   * - DR-7
     - medium
     - Clock gates in one cluster at the centre. Subtrees are 5 to 40 um long for the middle
       rows but 100 to 120 um for the fill side and the RMW corners. The extra wire adds 50
       to 70 ps at SS, which takes the skew past 80 ps.
     - A balanced trunk reaches every gate with the same delay, and each gate stands beside
       its group.
     - The skew script after clock tree synthesis, at every layout.
     - Met on the first routed layout at ce3a578: 16.2 ps at the slow corner and 8.3 ps
       at the fast corner. The sign-off clocks check passed on the same layout.
   * - DR-8
     - medium
     - At M = 4 the fill side, the feeder reads and skew registers, the sequencer, the trunk
       and the drain run as at full load. Half load is (1 + U) / 2 of full load, so the share
       U that does not scale with M must stay below 20%, while the idle floor alone may take
       12%.
     - The fill side is gated while its bank is full, A lanes of rows at or above M hold, and
       the drain is gated between bursts. Both ratios are estimated from the first placed
       netlist. At 5 columns the fill side runs in every cycle of compute at any M, so it
       counts in U.
     - The power-ratio script on the half-load and idle runs, at the trial netlist and at
       every layout after it.
     - Met on the routed layout of 88873b7 (``make power-check``): idle 4.45% and half load
       55.54% of full-load standard-cell power, U = 11.1%.
   * - DR-9
     - medium
     - The 96-bit add split in two with a registered carry, as in the register-split
       accumulator of the reference document. The low half of output (0,0) carries out at
       cycle t, the unit updates output (1,0) at t+1, and the carry (bit 48, worth 512)
       lands in the wrong output.
     - If the add is split, the upper half and its carry travel down the pipeline with their
       own address.
     - The carry run, with chunk sums that carry and borrow across bit 48 on neighbouring
       outputs.
     - Passed (carry run)
   * - DR-10
     - low
     - At 3 or 5 columns M x N / 4 is not always whole. At 3 columns and M = 1 a tile has six
       values, 1.5 beats, so a beat could mix two tiles.
     - A tile takes ceil(M x N / 4) beats, and unused lanes of its last beat are zero. At 5
       columns this applies to every odd M.
     - The packing run and the random runs at 5 columns, with odd M.
     - Passed (packing run and both random runs, with odd M)
   * - SR-1
     - high
     - E5M2 products below 2^-30 were flushed before the add. A running sum of 2^-30 plus a
       product of 2^-31 must give 1.5 x 2^-30, but stayed at 2^-30.
     - Products are exact and unflushed down to 2^-32. Only the rounded sum is flushed.
     - A directed case in the formats run, and the reference model's own test.
     - Passed (formats run and the model's own tests)
   * - SR-2
     - high
     - A row was marked complete by its first sum tagged last chunk, so the drain could read
       the row before its other outputs' last chunks were added.
     - A row is complete when all N of its last-chunk sums (10 at 5 columns) have been
       written.
     - The short-tiles run, with back-to-back tiles of K = 32.
     - Passed (short-tiles run)
   * - SR-3
     - medium
     - The read pointer and busy cross into hclk separately, so while a tile starts
       ``STATUS`` could show ``LEVEL`` 0 and ``BUSY`` 0, and a host that polls would take
       the tile as done.
     - Busy is raised at least five clk cycles before the read pointer advances, and falls
       five clk cycles after ``DONE`` has counted the tile.
     - An RTL assertion, and ``STATUS`` polling in the registers run.
     - Passed (assertion in every run, registers run)
   * - SR-4
     - medium
     - A core reset clears the Gray-coded ``DONE`` count in several bits at once, so hclk can
       sample a value that was never counted.
     - hclk shows 0 from the reset request until the handshake ends. The core clears the
       count only while it sees the acknowledge, and releases its request five clk cycles
       later.
     - An RTL assertion, and the core reset run.
     - Passed (assertion in every run, core reset run)

Review of the signed-off layout
-------------------------------

After the first sign-off pass, the hand-off was read as a block owner's would be: the
constraints, the flow scripts, the integration notes, the run records and the picture. Rows
LR-1 to LR-7 are the faults found. No target moved, and the RTL changed only for LR-5.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - LR-1
     - medium
     - The functional mode held ``scan_en`` at 0 and the shift mode held it at 1, so the
       scan-enable tree to about 8,800 scan flops and the 13 clock gates' test inputs, and
       the capture after the last shift, were timed in no mode. A late scan-enable branch
       passed sign-off.
     - In shift mode ``scan_en`` is an input timed within the shift budget (4 ns of 10 ns)
       and only ``scan_mode`` is held. Both clocks come from one tester clock there, so
       paths between them are timed as single-cycle paths, hold included.
     - Sign-off slack and clock-gating checks in shift mode; the ECO stage repaired the 89 ps
       of shift hold from hclk into clk that this showed.
     - Passed (timing sign-off run)
   * - LR-2
     - medium
     - The flow had no ECO stage, so a violation found on the routed block could only be
       mended by running the layout again.
     - flow/comal_mxu/eco.tcl times both modes at both corners on extracted wires, repairs
       by sizing and buffering, routes the changed nets incrementally, runs the router's
       check and prints the figures before and after. ``make final`` writes every view
       from its database.
     - ``make eco-trial``: hold buffers taken out of the ten closest hold paths (-3.2 ps)
       were repaired (+9.2 ps) with 18 cells and a clean router check.
     - Passed (ECO trial, and the shift hold repair in every layout run)
   * - LR-3
     - medium
     - The integration notes said that the GDS holds the SRAMs' layouts. The kit ships none,
       so chip assembly would find cells that hold only the pins of their abstracts.
     - The notes say what the GDS holds and what the assembly supplies, and every other
       statement was checked against the build and the run records.
     - Reading of the notes against the release build.
     - Passed (integration notes)
   * - LR-4
     - low
     - A sequencer fault that doubles the fill port's pause at every bank swap (2 to 4
       cycles) lowered the sustained figure from 96.76% to 96.05%, and every bench run
       passed, although the router beside the block sees that pattern.
     - The interface gives the steady-state ``fill_ready`` pattern for back-to-back tiles,
       two cycles low after each segment's last beat.
     - The sustained and half-load runs fail on a pause inside a segment or a longer one.
     - Passed (mutant caught by the half-load run)
   * - LR-5
     - low
     - The drain cleared lane 1 when a tile's last value landed in lane 0, which needs
       M x N mod 4 = 1. N is even, so no legal tile reached that logic.
     - The drain zeroes lanes 2 and 3 only, when the last value lands in lane 1, and an
       assertion holds the last value to an odd lane.
     - The packing and random runs, the assertion in every run, coverage, mutants, and the
       synthesized netlist proved equal to the RTL.
     - Passed (bench, equivalence)
   * - LR-6
     - low
     - The README gave the fabric clock as met within the core's figures, with no slack of
       its own and none for shift mode, and its figures came from more than one run.
     - The README gives the setup and hold slack of each clock in each mode from one
       recorded sign-off run and names its commit, and the run table lists the sign-off
       runs.
     - runs/signoff.csv from that run, and the record check.
     - Passed (README)
   * - LR-7
     - low
     - At README size the routed picture showed only a mesh of wires, in which neither the
       floorplan nor the data flow could be read.
     - The README picture shows the outline, the eight macros, the placed cells of each unit
       in their own colour and the pin sides, drawn by scripts/unit_picture.py; the routed
       picture stays in doc/.
     - ``make readme-picture``.
     - Passed (picture)

Review of the dense outline
---------------------------

The dense outline was reviewed in the same way by a reader who had no part in it, working from
the requirements, the plan and the figures of release 1.0. These figures were recomputed and
held: 15,845 um2 of core at 65%, the west and east gaps of 14.1 and 30.9 um, the fill pins in
about 8.3 um of the 12 um west span, the cell densities, the crossings and AHB budgets under a
later hclk tree, shift-mode hold of about +12 ps without buffers once the trees match, and idle
power rising only a little with a delay chain on hclk. Rows DR-11 to DR-14 are the faults
shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-11
     - high
     - Building hclk to clk's insertion delay in the 1.0 outline moves every hclk arc of its
       committed Liberty views by 60 to 104 ps, so the rebuilt check fails. Committing new views
       changes a block that a chip has integrated: at the fast corner ``hready``'s hold moves from
       -7.3 to about +53 ps, and chip AHB paths closed against 1.0 miss hold.
     - Release 1.0 keeps its tree, layout and views. Only the dense level builds the fabric clock's
       tree to the core clock's delay, in its own settings, and its integration notes give its hclk
       latency and AHB hold figures.
     - The rebuilt check on 1.0's views in every sign-off run; the dense level's views read as chip
       integration reads them (``scripts/read_views.tcl``).
     - Passed: release 1.0 rebuilt to the same DEF and views with the dense level's scripts in
       place, and the rebuilt check passed on them in the release 1.1 run. The dense views read
       cleanly.
   * - DR-12
     - medium
     - The plan's die of "about 159.6 x 106.4 um, snapped to the grid" rounds the core to 2,876
       sites, a die of 16,980.8 um2, over a goal of 16,980 um2.
     - The die is 159.570 x 106.380 um exactly (2,875 sites by 378 rows of core, 16,975 um2), and
       the goal is at most 17,000 um2.
     - Sign-off goals check of the dense level.
     - Passed (goals check, 16,975 um2)
   * - DR-13
     - medium
     - The production die feeds its instances from bumps. The 1.0 bump probe gave 4.80% on VDD at
       the locked SRAM power, and the dense level's higher power density would raise it, while
       sign-off, fed over every M9 pin, passes.
     - The dense grid is also run with the bump probe at both SRAM powers, and its integration
       notes state the feed that keeps the block within 3%.
     - Run record "IR drop with bump feeds".
     - Passed (run record). Eight bumps per rail give 4.58% at the SRAM power that sign-off counts
       and 1.86% at the specification's alone; a bump on every M9 strap every 58.2 um gives 2.99%.
   * - DR-14
     - low
     - With two levels in one ``make signoff``, the first open row of the dense level makes the
       whole checkout "not signed off", although 1.0 is.
     - Release 1.0 is named as signed off at commit 5ba4fb5. The checkout's status follows both
       levels, and the README says which level holds what.
     - README and release note of release 1.1.
     - Passed (README, release note)

Review of the low-power level
-----------------------------

The plan of the low-power level was reviewed in the same way by one reader who had no part in
it, working from the requirements, the plan, the project's RTL, specification and run records,
and the SRAM views. These figures were recomputed and held: about 9.9 mW saved in the SRAM
views at full load (7.5 mW at the RMW pins, 2.4 mW in the feeder), about 61 mW of block power
once the standard-cell goal is met, about 2.4 mW of idle block power and half load near 56.5%.
The plan's sentence on the feeder's SRAMs was wrong at five columns (the A banks run in half of
the cycles in both roles, the B banks in every cycle) with the same total, and its
standard-cell figure was the project's power check's (25.81 mW), so the goal was set against
the sign-off power check's groups. Rows DR-15 to DR-18 are the faults shown. The power reports
are the reason for every RTL change of the level (section "Low-power level" of the
specification).

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-15
     - high
     - A bank gate enabled by its load condition alone. The RMW unit's 32-flop completion counts
       load on about 2% of cycles. A core reset in mid-tile leaves slot 0 at a count of 6, so the
       next tile reads complete after 4 writes and the drain sends stale sums. From an all-ones
       start in gate-level simulation the counts are never cleared and the drain never starts.
     - Every bank gate's enable is its load condition or the registered reset, as for the group
       gates, and its test input is ``scan_en``.
     - The core-reset run in mid-tile and the gate-level runs from three random starts and from all
       ones, on the low-power level's synthesized and final netlists; the four-state reset run.
     - Passed (sign-off bench and gate-level checks of the low-power level). A copy of the netlist
       without the reset term on the count gate failed all 12 gate-level runs. The four-state run
       passes on that copy too, because its clock-gate model turns an unknown enable into edges,
       so it does not cover this row.
   * - DR-16
     - high
     - The gate cell is ICGx1, the only gate that synthesis keeps. Driving a 25 fF SRAM clock pin
       alone, its output slews about 173 ps at the typical corner and 268 ps at the slow one, over
       the 60 ps sign-off limit and the macros' 227 ps table, and the tree builder may leave a net
       of so few sinks without a buffer.
     - Each SRAM gate drives its pin through a BUFx4 beside the macro, and the trunk balances the
       gate by the delay behind it.
     - Sign-off clocks and electrical checks of the low-power level; the skew check, which counts
       the SRAM pins.
     - Passed (sign-off clocks and electrical; skew check)
   * - DR-17
     - medium
     - Cutting hold buffers by skew between gated subtrees. Most of the dense level's hold buffers
       sit on the SRAM inputs, which need 50 ps of hold in the SRAM views and are driven by
       registers with about 30 ps of clock-to-output at the fast corner, and a gate in front of each
       SRAM pin adds about 59 ps there. The specification's sentence that an early SRAM clock costs
       hold buffers had the direction reversed.
     - The SRAM clock pins arrive ahead of the registers that drive them, within the 80 ps skew
       limit, and the rest are cut by cause. The specification's sentence is corrected.
     - The hold-buffer breakdown by capturing pin, clock group and scene, before and after (run
       record "Low-power level"); sign-off hold and setup on the SRAM inputs and the read path.
     - Open in part: the SRAM inputs' hold buffers fell from 1,574 to 604, and sign-off hold and
       setup pass, but the bank gates spread the register skew and scan and register paths took
       more, 3,523 in all against 3,472 (run record). The specification's sentence is corrected.
   * - DR-18
     - medium
     - A third level in the release run. Starting every level's sign-off at once with six threads
       each, three levels of 53,000 cells exceed the machine's memory and a check crashes.
       Synthesis writes one netlist per top module, which the dense level reads, so the low-power
       netlist would overwrite it, or the new level would be laid out without its define.
     - The new level is synthesized from its own design file into its own folder, and its sign-off
       runs after the two frozen levels', while its layout is built beside them.
     - The release run on a clean checkout, with each level's DEF hash and rebuilt views; CI's log.
     - Passed: ``make signoff`` on a clean checkout of b355dd9 built the three levels, rebuilt
       the frozen levels' DEFs and views unchanged, and ended SIGNOFF PASS on each level in 86
       minutes (run record "Release 1.2 sign-off of the three levels from a clean checkout").

Review of the speed grade
-------------------------

The plan of the speed grade was reviewed in the same way by one reader who had no part in it,
hunting failures against the budgets, from the requirements, the plan, the low-power level's
locked limits, the project's RTL, constraints, committed views and run records. These figures
were recomputed and held: the stage budget of about 715 ps, the power goals (29.6 mW of cells,
about 24.3 mW in the SRAM views and 22.0 mW of SRAM estimates against 76.0 mW), idle block power
near 2.3 mW, static IR near 2.3%, about 300 cycles of margin above 95% sustained efficiency, and
hold, skew and the spread of the port registers, which do not depend on the period. Rows DR-19
to DR-22 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-19
     - high
     - Input ports that fan out. In the low-power level's slow view ``rst_n`` has a 187.8 ps setup
       arc, because the raw pin reaches the 13 gate-enable registers, ``res_ready`` 195.4 ps into
       258 enable loads and ``fill_valid`` 152.7 ps. At 909 ps from the 270.4 ps mean insertion
       delay, ``rst_n`` misses by 37 ps at its 455 ps budget and ``res_ready`` keeps 10 ps before
       the derate. The plan's figures inside the block left out the 33 ps of uncertainty.
     - The port paths are listed with their budgets (476 ps and 431 ps inside the block). If the
       level's timing reports show the miss, the gate enables take the registered reset and
       ``res_ready`` is registered at the port or drives a buffer tree beside the result
       registers, under ``COMAL_SPEED``.
     - Sign-off slack on every port path in both modes, by port group, in the run record; the
       core-reset runs of the locked bench on the level's netlists.
     - Passed without RTL change: the level's reports did not call for one. On the final layout
       at the slow corner in ``func``, ``rst_n`` keeps +112.7 ps, ``res_ready`` +144.8 ps, the fill
       inputs +102.6 ps, ``fill_ready`` +202.2 ps and the result outputs +248.4 ps, and every port
       group keeps over 5.5 ns in ``shift`` (run record "Speed grade"). The sign-off run's bench
       and gate-level checks passed on the level's netlists.
   * - DR-20
     - medium
     - The starting slack came from the wrong netlist. The plan's 141.5 ps is the dense level's.
       The speed grade starts from the low-power netlist, which signed off with +37.0 ps (1,089.2
       ps minimum period), so the gap to 909 ps is about 180 ps, not 60 ps.
     - The plan starts from the low-power level, and closure first wins back its power recovery and
       bank-gate skew.
     - A first placement at 909 ps, with worst slack by path class before and after each step.
     - Passed: the first placement at 909 ps read -33.2 ps at ideal clocks, on the RMW arbiter's
       entry state into the read address, with no power recovery and no bank-gate tap. Fencing
       each PE row in its own band took it to +37.6 ps, and no RTL change was needed. Worst slack
       by path class at placement, clock tree, routing and ECO stage is in the run record "Speed
       grade".
   * - DR-21
     - medium
     - CI time. CI aims at 20 minutes and already took about 24 with the low-power level's steps.
       A fourth level's function checks, synthesis, placement and early run add about eight
       minutes more.
     - CI keeps the new level's steps and, for the released levels, their function checks and a
       check that each synthesized netlist is unchanged. Their placement, scan, equivalence and
       early runs move to the release run, and the README says so.
     - CI's log and its time in the README.
     - Passed: CI on a clean checkout of 6bcac28, with an empty home folder and no environment
       but the command path, ran its 12 steps in 736 s (about 12 minutes) on eight cores, and the
       README gives that time and the steps left to the release run.
   * - DR-22
     - low
     - The RMW read was named as a limiting path. Its read data are registered beside the SRAM
       pins, with 723 ps of setup slack in release 1.0. The limiting stage is the 96-bit add from
       the stored sum to the write sum.
     - The add stage is named as the path to close, and placed compactly.
     - Worst slack by path class in the run record.
     - Passed: the RMW add stage kept +145.6 ps of setup slack at the slow corner after routing
       and the ECO stage, the RMW arbiter +147.7 ps and the PE align-and-add +46.3 ps, which is
       the level's worst register class (run record "Speed grade").

Review of the mask revisions
----------------------------

The plan of the mask revisions was reviewed in the same way by one reader who had no part in it,
from the requirements, the plan, the project's RTL, interface, locked testbench, run records and
the sign-off command's notes on ECOs. These figures were recomputed and held: the served slot's
flag cannot change while that slot drains, gating the increment gives round toward zero because
the converter rounds the magnitude, resets, descriptor errors and tiles of mixed modes work as
planned, 500 spares take 0.5 to 0.8% of the core, the crossing and AHB budgets cover the new
paths, a 6 ps hold goal costs about 55 um2 and 0.1 to 0.2 mW, a 25 um grid leaves every register
within about 18 um of a cluster, and CI and the release run stay near 20 minutes and 2.5 hours.
The plan's spare clock power was wrong (0.1 to 0.3 mW, not microwatts) and was corrected. Rows
DR-23 to DR-26 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-23
     - high
     - The rounding mode in a reserved bit of ``DESC``. The locked testbench's random runs set
       random values in ``DESC`` bits 31:30 and 15:4 of every descriptor, and its register run
       writes 0x0001_0008 to 0x010, 0x014, 0x020 and five more unlisted addresses, expecting no
       effect. With ``ROUND`` in bit 30, about half of those tiles round toward zero, and the
       bench, the gate-level runs and the mutants fail on A1.
     - ``ROUND`` is bit 0 of a new read-write register ``MODE`` at 0x018, which no transfer of the
       locked testbench reaches, and each ``DESC`` write takes its value into the queue entry.
       Reserved bits keep their meaning.
     - The locked testbench on A1's RTL and netlists; the rounding-mode bench, with ``MODE``
       written between ``DESC`` writes and read back.
     - Passed: ``MODE`` stands at 0x018. On A1's RTL the locked testbench passes its 12 runs
       unchanged and the rounding-mode bench its six (``--record`` run of A1); the gate-level runs
       on A1's synthesized and final netlists pass (24 of 24); coverage 100% of lines and
       branches, mutants 30 of 30 and 18 of 20 in control logic.
   * - DR-24
     - medium
     - Incremental routing of the patched nets also moves neighbours and clock trunks, which moved
       slack by up to 7 ps, while A0 closes hold just above 6 ps and A1 may repair only with spare
       buffers. The frozen kinds planned check no signal wire, so hold fails while frozen passes,
       and the changed masks grow to most signal layers.
     - Only the patched nets are routed: every untouched net is held as special wiring in a scratch
       session from A0's DEF and the new wiring is spliced back. The frozen layers list holds every
       layer that the patch does not need, M8 and M9 with their vias at least.
     - The frozen check of A1 with its layers; A1's hold slack against A0's endpoint by endpoint;
       the list of changed masks.
     - Passed: only the 117 touched nets were routed again, every other net byte for byte as in
       A0's DEF. The frozen check found 0 changes in base layers, clock tree, ports, pins, pin
       order, outline, V7, M8, V8 and M9, with 0 cells added, removed, resized or moved. Of 18,552
       hold endpoints, 99% moved by 0.44 ps or less against A0's, the most lost 4.38 ps, and the
       worst stays +9.0 ps. The change costs M2 to M7 and V1 to V6 (run record "Mask
       revisions").
   * - DR-25
     - medium
     - The rounding path's budget. The 52 ps of the drain's rounding class is its normalize stage,
       not the increment stage, and the plan put two spare cells in series there (the slot select
       by ``serve_slot`` and the gate on the increment). A spare reached by a 30 um detour costs 35
       to 50 ps at the slow corner, and a metal-only change cannot resize to win it back.
     - The drain registers the served slot's flag when it starts a slot, so one gate enters the
       increment stage. A0 times the ``normal_*`` to ``out_value`` stage alone and places a spare
       cluster beside ``normal_guard`` and a spare flop near the drain's slot logic.
     - A0's and A1's slack of that stage in their run records; A1's sign-off setup.
     - Passed: ``drain_round`` stands beside ``normal_guard`` with its two flops, one of which
       holds the flag, and one spare AO22 enters the increment stage. That stage keeps +202.7 ps
       on A0 and +167.4 ps on A1 from ``normal_guard`` (+148.2 ps from the flag). The drain's slot
       registers are placed in the west, so the served slot's select stands there and a spare
       buffer drives its wire east; that path keeps +179.4 ps.
   * - DR-26
     - low
     - The plan put the change in the shared RTL under a define. The requirements ask that an ECO
       leave the frozen design's RTL and scripts as they are, with the RTL and test changes as a
       patch in ``eco/`` that make applies to a copy.
     - The change is a patch in ``eco/``, applied by make to a copy that A1's design file lists.
     - A1's design file and make's ECO target; the released netlists' hash check.
     - Passed: the change is ``eco/comal_mxu_a1.patch``, which ``make eco-source`` applies to
       ``build/comal_mxu_a1/source``, the design file that A1 lists. Every released netlist equals
       its hash, and A0's the speed grade's (``make netlist-check``, CI).

Review of the base revision B0
------------------------------

The plan of the base revision B0 was reviewed in the same way by one reader who had no part in it,
hunting failures at limits, errors and mode changes and against the budgets, from the
requirements, the plan, A0's locked limits, the project's RTL, constraints, specification, run
records and the kit's SRAM views. These figures were recomputed and held: the A address never
passes 127 (on fill it is the fill count halved, and on compute the step count has seven bits),
for a 128-step segment, short tiles and the bank swap, the die near 153.8 x 102.6 um and under
16,000 um2, about 30.7 um between the banks on the west edge and 27.1 um between the RMW pairs on
the east, the new macro's Liberty equal to the 256x64's but for address width and area, and A1's
patch, which touches no feeder, package or wrapper file, still applying. Rows DR-27 to DR-31 are
the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-27
     - high
     - The speed grade's functional and shift constraints give the typical-only SRAM views their
       derate of 0.90 and 1.10 by cell name (``fakeram_256x64``, ``fakeregfile_128x64``). Kept as
       they are, they time the A banks' 218 ps clock-to-output at 0.95 and 1.05, about 11 ps
       optimistic for setup and for hold in both modes, and B0's hand-off constraints inherit it.
       Adding the name to the shared files changes what every released level reads.
     - B0 has its own functional and shift constraints, which name ``fakeram7_128x64`` too. The
       released levels' files stay as they are.
     - The derate on an A bank's read path in B0's timing; the released levels' rebuilt views.
     - Passed: ``sdc/comal_mxu_b0_func.sdc`` and ``sdc/comal_mxu_b0_shift.sdc`` name
       ``fakeram7_128x64`` with the SRAMs. The outer A bank's clock-to-output of 218.00 ps is
       timed at 239.80 ps for setup and 196.20 ps for hold (run record "Base revision B0: layout
       of comal_mxu_b0", section "The A banks' derate"). The released levels' views equal theirs
       in the release 1.5 run (``rebuilt`` on each level).
   * - DR-28
     - high
     - PE fences sized as the PE cells' share of the free area (the dense level's rule) are 71.6 um
       wide in B0's core, against about 70.4 um between the west band and the east pairs' halos,
       so placement stops. The freed macro area lies in the west band, not in the array. Capped at
       the room, the PE cells stand near 77% against 74% on the dense level.
     - The fences are sized from the array's own room and the PE density is recorded. The A banks
       stand so that the freed area serves the array or the feeder, and the east pairs may move or
       turn, decided at the first placement before the macro places are fixed.
     - B0's first placement: fence size, PE density, congestion map and worst slack by path class
       (run record "Base revision B0: layout of comal_mxu_b0").
     - Passed: the PE fences and one fence for the east units share the width at one
       density, the PE fences 64.3 um wide at 78.5% against the dense level's 74%. The east pairs
       keep their corners and orientations, since the first global route of the final floorplan
       had no overflow and no gcell at 90% or more. Slack by path class at each stage is in the run
       record.
   * - DR-29
     - medium
     - The plan charged each A bank as a 256x64 (2.45 mW at 1.1 GHz) and called it an upper
       estimate, while the specification gives 2.5 mW for a 128x64 at 900 MHz. The power density
       rises by about 7.5%, not 6%, which takes A0's bump probe of 2.73% to about 2.95%.
     - The limits charge each A bank at the specification's 128x64 figure, 3.06 mW at 1.1 GHz. The
       density is restated and the bump probe is run again.
     - Sign-off power and IR on B0; the bump probe's record and the integration notes' feed.
     - Passed: sign-off's block power is 73.90 mW with each A bank at 3.06 mW, and its IR
       drop 2.21% on VDD and 2.13% on VSS. The bump probe needs a column on every M9 pair, as A0
       does, and reads 2.74% on VDD, below the review's 2.95% (run record "IR drop fed from bumps").
       The integration notes give the feed.
   * - DR-30
     - medium
     - CI took 1,128 s in release 1.4. B0 needs its own synthesis, function checks with both
       benches, coverage and mutants, a four-state reset run, placement, scan shift, equivalence
       proof and early run, about 8 to 10 minutes, so swapping only A0's placement and early run
       puts CI near 23 minutes.
     - A0's placement, scan shift, equivalence proof and early run move to the release run, and
       B0's function checks run in the background beside the others.
     - CI's log and its time in the README.
     - Closed. CI on a clean checkout of commit 80c4284 with an empty home folder: 20 steps
       passed, none failed, in 689 s.
   * - DR-31
     - medium
     - The plan said the new macro has the same pin pitch. Its 138 pins are 0.144 um apart over
       19.9 um, against 0.288 um over 42 um on the 256x64. Two A banks facing each other across the
       12 um feeder channel put about 12.8 pins per um on it, against 6.6, and the hold-buffer
       strips beside the pins leave about 4.1 um of channel.
     - The A banks do not face each other across the channel, being in one column or offset in
       height. Pin access and hold-buffer room at the A pins are judged at the first global route.
     - B0's first global route: overflow and the tightest cells near the A pins, in the run record.
     - Passed: the outer A bank stands at the south end of its column with its pins east,
       and the inner one below the inner B bank with its pins west, 9.0 um apart in height. The
       first global route of the final floorplan had no overflow. The tightest gcells at the A
       pins used 16 of 21 vertical tracks (outer bank) and 16 of 26 (inner bank).

Review of the metal-only revision B1
------------------------------------

The plan of the metal-only revision B1 was reviewed in the same way by one reader who had no part
in it, hunting failures in ordinary operation, at limits, errors and mode changes and against the
budgets, from the requirements, the plan, the project's RTL, interface, A1's patch and run record,
B0's run record and the sign-off command's notes. These figures were recomputed and held: the
directed increment never gives -0 or infinity, the two directed results are equal or adjacent,
exact zeros, NaN tiles, a mode write before a ``DESC`` write, read-back, and core and fabric resets
with a directed tile queued work as planned, the spare flops of each cluster suffice, the increment
stage's 170 ps covers two or three levels of spare gates, V5 stays untouched with the wiring on M2
to M5, and CI, the release run, power, IR drop and port timing hold. Rows DR-32 to DR-36 are the
faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-32
     - high
     - The directed modes do not bound the exact sum of the products. The chunk sums still round
       to nearest, so A[0][0] = 1.0 times B[0][0] = 1.0 and A[0][1] = 2^-6 times B[1][0] = 2^-5 in
       one chunk sum to 1.0 at 10 significant bits, and both directed modes send 0x3F800000,
       below the exact sum. A lone product of 2^-32 is flushed to 0 in every mode.
     - The bound is stated against the tile sum, the exact sum of the chunk sums, and chunk
       rounding, flushing and saturation lie outside it. Directed chunk sums would change the PE
       adders, which are base layers. The four roundings serve the runtime's IEEE 754 rounding
       directions for the conversion to FP32.
     - The reference model, and the rounding bench's assertion of the bound against the model's
       tile sum on every output; the interface's wording.
     - Passed on B1's RTL (commit 9fb0352): the 31 model tests, and the 12 rounding runs, whose
       directed runs check every directed output against the model's tile sum. The interface
       states the bound against the tile sum, with this case as its example. On B1's synthesized and final netlists, sign-off's bench and gate-level runs passed in the
       ``--record`` run on the layout of d1d11f8.
   * - DR-33
     - high
     - Wiring on M2 to M5 against the clock rule. A1 routed its touched nets under the widest
       non-default rule, which put 1,628 of its 2,152 um on M5 to M7, and still met held clock
       wires at the layers' minimum spacing at 19 found places, 12 of them on M2 to M5, since the
       held wires lose their rule. Clock wiring uses M4 to M7, so barring M6 and M7 either fails
       the route or repeats those places on M4 and M5. The reading of A1's DEF found 19 of its 20
       places and ignored vias, yet every new connection lands through V1 to V4. ``make
       changed-masks`` compared with A0's GDS, against which all of B1's base layers differ.
     - New wiring is routed at the default rule, with M2 to M5 blocked around each held clock wire
       out to the rule's spacing (pin tapers excepted), and no router warning of a place inside the
       rule is accepted. The project's spacing script counts vias and must find all 20 of A1's
       places on A1's DEF. The masks are counted against B0's GDS.
     - The router's log of B1's route; ``scripts/clock_rule_spacing.py`` on A1's DEF (fails, 20
       places) and on B1's (none); ``make LEVEL=comal_mxu_b1 changed-masks`` against B0.
     - Closed. The spacing script found all 20 places on release 1.6's A1, whose touched nets
       were routed whole under the clock rule, and finds none on A0, A1, B0 or B1. B1's route
       logs no warning of a place inside a rule's spacing, its new wiring is 934.3 um on M2 to
       M5, and ``make LEVEL=comal_mxu_b1 changed-masks`` finds M2 to M5 and V1 to V4 changed
       against B0's GDS, eight masks, with every base layer and M1 unchanged.
   * - DR-34
     - high
     - A new meaning in ``MODE`` bit 1. The interface says that reserved bits ignore writes, and
       B0's rounding bench writes random values into ``MODE`` with only bit 0 forced, and writes
       0xFFFFFFFE expecting ``MODE`` to read 0. Software written for B0 that does the same would get
       a directed rounding on about half its tiles on B1, one FP32 step off and with no error.
     - The direction has a register of its own, ``DIRECTED`` at 0x01C (``ENABLE``, ``UP``), which
       neither bench writes and B0 does not list. With ``ENABLE`` clear a tile rounds as
       ``MODE.ROUND`` says, as on B0.
     - The rounding bench on B1 with random values in ``MODE``'s reserved bits and ``DIRECTED``
       clear, which must give B0's results (``test=directed_clear``); the locked testbench's
       unlisted-address run on B1.
     - Passed on B1's RTL (commit 9fb0352): ``test=directed_clear`` among the 12 rounding runs,
       and the locked testbench with its unlisted-address run, on B1's RTL and netlists.
   * - DR-35
     - medium
     - Hold has no margin for the change. B0 signs off at +6.05 ps against 6 ps on
       ``write_sum[83]`` into the south-east register file's ``wdata_in[19]``, about 25 um from
       ``drain_round``, where B1's drain wiring lands, and its ECO stage ended at its 6.5 ps floor,
       which the metal stage inherits. A1's change of the same size moved 1% of its endpoints by
       more than 0.44 ps, and untouched drain scan inputs lost up to 4.38 ps for a reason never
       traced. Each repair is a named spare buffer, two per cluster, which long wires also take.
     - The cause of A1's losses is traced first. B0's endpoints within 1 ps of the goal near the
       new wiring are listed, and new wires keep off their nets or a spare buffer beside them is
       named for them. The stage's floor is 6.0 ps plus the measured gap between its extraction
       and sign-off's.
     - Hold of B1 against B0 endpoint by endpoint in B1's run record; sign-off's hold in both
       modes.
     - Closed. A1's losses came from coupling: the three drain scan inputs are clocked from the
       drain's gated trunk, beside which two of A1's places inside the clock rule's spacing lay.
       A1 and B1 now keep every new wire out of that spacing. Of B0's 43 endpoints within 1 ps of
       the goal in ``func``, none lost more than 0.08 ps. In ``shift`` the new wiring beside
       ``hclk``'s root slowed that clock by 0.34 ps and left the capture of bit 9 of the
       completed-tile count at 6.2 ps, so the spare buffer ``spare_regs_queue_buf_0`` delays its
       input. The stage's floor is 6.2 ps (6.0 ps plus B0's gap of 0.17 ps), it reads 6.5 ps in
       both modes, and sign-off reads +6.16 ps in both modes on ``fill_b_word[18]``.
   * - DR-36
     - medium
     - The change's size and one path. The plan's own list of registers comes to about 12 flops
       with about 6 on ``clk``, not 8 with 3, and A1's one-bit chain took 26 gates without the
       decode that it reused, so B1 needs 30 to 40 gates. The ``drain_round`` cluster holds 2
       flops and 13 gates, and the served-slot bit and the directed increment need about ten of
       them. A gate borrowed 21 um away costs 35 to 50 ps on the increment stage. The path from the
       queue entries to the sequencer's head, named a full-cycle ``hclk`` path, is a crossing to
       ``clk``, bounded at 909 ps in ``func``, whose sign-off crossing entry must name the new
       spare flops.
     - The counts come from B1's synthesis and are mapped onto B0's spares cluster by cluster
       before any routing. The queue path is budgeted as a crossing in both modes, with its
       crossing entry.
     - The spare map in B1's run record; the crossing entry in ``signoff/comal_mxu_b1.toml`` and
       sign-off's crossing figure; the increment stage's slack.
     - Closed. Synthesis gives 13 new registers, and the patch uses 60 spares (13 flops, 47
       gates), 11 of them in ``drain_round``. The crossing entry names ``spare_regs_queue_flop_0``
       to ``_3`` (``queue_directed``) and ``spare_seq_head_flop_0`` (``head_directed``), and
       sign-off's crossings pass with +509.2 ps against the 909 ps bound.

Review of the reset changes
---------------------------

The reset changes of release 1.7 (the raw reset at every clock gate, no ``DESC`` write queued at
an edge that samples ``hresetn`` low, the acknowledge assertion) and the rebuild of every level
that they need were reviewed in the same way by one reader who had no part in them, from the
requirements, the RTL, its patches, the interface, the specification, the reset bench, the flow's
placement and floorplan scripts and the first rebuilt layouts. These figures were recomputed and
held: no gated clock can glitch when ``rst_n`` changes, since it reaches a gate between about 340
and 886 ps of a 909 ps cycle, in the gate's high phase or with its clock held low; the change adds
one edge in reset to each gated group and no state that outlives a core reset sits behind a gate;
the low-power level's SRAM and bank gates need no raw reset, since no port register stands behind
them; the write pointer keeps still at an edge that samples ``hresetn`` low; the assertion's new
term drops only falls that the core reset forces; A1's former use of the drain gate's enable net
would still be right; hold from ``rst_n`` into a gate keeps about +99 ps at the fast corner; and
every rebuilt LEF keeps its level's pins. Rows DR-37 to DR-41 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-37
     - high
     - A1 and B1 lose their base levels' base layers. The changes give A0 and B0 new netlists and
       so new base layers, and the netlist patches of A1 and B1 fit only release 1.6's: A1's stops
       at the read data hold of ``hrdata[0]``, and B1's reads 49 of that B0's nets by name. Laid out
       from their own netlists, B1 differs from B0 on 11 base layers and on M1, V5, M6, V6 and M7,
       and every released netlist takes a new hash, B0's included.
     - The netlist patches are derived from the mended A0 and B0. A1's finds the cells that
       synthesis changed by query: the read data hold of ``hrdata[0]`` on either product, the head
       load with its inverse beside it, the slot loads on any pin and the drain's wake at an
       ``AO32``. B1's names are found by ``scripts/match_signals.py``, and its rounding loads
       are followed through shared inverters. A1 keeps its old wiring as B1 does, with its new
       wiring on M2 to M7. Each has a ``[frozen]`` table and a mask allowance.
     - ``make changed-masks`` on A1 against A0 and on B1 against B0; sign-off's frozen check in
       each revision's ``--record`` run.
     - Closed. A1 changes M2 to M7 and V1 to V6 against A0, and B1 M2 to M5 and V1 to V4 against
       B0, each within its allowance and with every base layer unchanged. The frozen check passes
       on both.
   * - DR-38
     - medium
     - Every gate's enable is timed from the raw ``rst_n`` pin. A gate's clock arrives about 190
       to 260 ps ahead of the reference register at the slow corner, which comes out of the
       421 ps that ``rst_n`` has inside the block at 909 ps, and on the first rebuilt layouts the
       worst path from ``rst_n`` into a gate kept +51.3 ps (A0) to +180.9 ps (release 1.0). The
       specification, the timing plan and the microarchitecture still said that a register beside
       each gate holds its enable, and DR-19 gave ``rst_n`` +112.7 ps into the enable registers.
     - The path is timed as a port path of ``rst_n`` in both modes, and the documents describe
       the OR at the gate. Clearing only the two port registers from a register on the free clock
       would keep the enables registered; it was not taken, because every level keeps its port
       margin with the OR.
     - Sign-off's slack on every port path; the worst path from ``rst_n`` into a gate, read with
       OpenSTA on every level's final netlist and slow SPEF, in the run record.
     - Passed in every level's sign-off. On the release 1.7 layouts the worst path from ``rst_n``
       into a gate keeps +49.0 ps on A0, +63.1 ps on A1, +72.7 ps on the speed grade, +92.3 ps on
       B0, +94.5 ps on B1, +137.7 ps on the low-power level and +176.0 and +183.6 ps on release 1.0
       and the dense level (OpenSTA, slow corner, 5% derate).
   * - DR-39
     - low
     - Placement no longer put the enable registers beside their gates. The walk from each gate's
       enable pin stopped at the two-input gate in front of it and logged "enable from logic" for
       all 13 gates, and the registers stood 42 to 102 um from their gates on A0 and the speed
       grade.
     - The walk follows the input that a register drives through single-input cells, and placement
       stops with an error where no input does.
     - The placement log of every level, which names each gate's enable register.
     - Closed. Every level's placement log names ``u_seq.gate_enable[N]`` for each of its 13 gates.
   * - DR-40
     - low
     - A ``DESC`` write whose wait state ends at an edge that samples ``hresetn`` low is not queued,
       yet the slave, held in reset, shows OKAY after that edge. A master that is not reset with
       the block sees OKAY for a write that ``LEVEL`` never counts.
     - The interface says that such a write is dropped although it shows OKAY.
     - The reset bench's ``desc_in_reset`` runs, which check the write pointer at every such edge;
       the interface's Responses section.
     - Closed
   * - DR-41
     - low
     - DR-1's row said that its case was covered while the power-up case with an enable register
       at 0 was open, and did not name the reset bench. The integration notes took figures from
       earlier layouts and said that later commits build them unchanged.
     - DR-1 names the reset bench, and the integration notes take their figures from the release
       1.7 layouts.
     - Reading of DR-1 and the integration notes.
     - Closed

Review of release 1.0
---------------------

Release 1.0 was then read as chip integration reads a hand-off. Rows RR-1 to RR-7 are the
faults found, and RR-8 came up while RR-4 was traced. Release 1.0's layout and views did not
change for any of them.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RR-1
     - medium
     - A fresh clone of the repository has no tag ``v1.0``, but the README and the release note
       said that the release was tagged.
     - Releases are named by commit. No document claims a tag.
     - Reading of the README, the release note and the run records.
     - Passed
   * - RR-2
     - medium
     - The 1.0 placement ignores the specification's row order: row 0 lies at mid-height beside the
       feeder and row 4 partly in the upper half.
     - The specification's floorplan section says where 1.0's rows lie. The dense level fences the
       rows into their halves for global placement, and its floorplan check holds every register of
       each row to its half.
     - The floorplan check of the dense level in CI and in every layout run; its picture by unit
       (``doc/floorplan_dense.png``).
     - Passed: every register in its half on the dense level; the check fails on release 1.0's
       placement.
   * - RR-3
     - low
     - The README said that with bumps about 52 um apart the drop would exceed 3%, without the
       1.85% that the same probe gave at the specification's SRAM power, or that the locked power
       counts the SRAMs twice (model power plus the specification's figures).
     - Every place that quotes a bump probe gives both SRAM powers and says what each counts.
     - Reading of the README, the integration notes and the grid records.
     - Passed
   * - RR-4
     - low
     - The view reader read 113.9 ps of slow setup slack where sign-off read 122.2 ps, and the
       difference was not traced.
     - Traced to the parasitics: the hand-off SPEF, from the router's extraction, has 12% more
       capacitance than sign-off's, and each setup gives the other's slack exactly with the other's
       SPEF. The integration notes say so for both levels.
     - Run record "Timing and power of the hand-off views against sign-off".
     - Passed (run record)
   * - RR-5
     - low
     - The Liberty views carry no power data.
     - The integration notes give leakage and full-load power per corner for the cells and the
       SRAMs, from the sustained workload, and name the power reports of the hand-off folder as the
       power view.
     - Run record "Timing and power of the hand-off views against sign-off".
     - Passed (integration notes, both levels)
   * - RR-6
     - low
     - Shift-mode hold between the clocks is repaired by 220 ECO buffers in every 1.0 run, because
       the hclk tree is about 145 ps shorter than clk's at the slow corner.
     - Release 1.0 keeps that (DR-11). The dense level builds the hclk tree to clk's mean insertion
       delay, with six buffers at its root.
     - The dense level's ECO stage, which finds nothing to repair in either mode (run record "Dense
       outline: first layouts of comal_mxu_dense").
     - Passed: no repair in the dense ECO stage, and the hclk mean within 1 ps of clk's at every
       corner.
   * - RR-7
     - low
     - Sign-off's DRC ran the kit's deck on 44 of the 216 windows, and says that ``--seed`` draws
       others.
     - None yet. The drc check's reports do not say which windows it ran, so further seeds cannot
       show that every window was checked. A run of the same deck over release 1.0's whole die
       stalled in its latch-up rule and was stopped after 75 minutes.
     - Run record "DRC coverage of the sampled windows".
     - Open (tool: the drc check's reports do not name their windows). One more seed on each level
       found nothing beyond stock rules.
   * - RR-8
     - medium
     - While tracing RR-4: the rule that writes the Liberty views extracts and writes the SPEF but
       does not read it back, so the views are timed without the block's wires. In 1.0's slow view
       ``clk`` to ``fill_ready`` is 316 ps against 438 ps with the wires, and the hold arc of
       ``fill_data[0]`` 69 ps against 113 ps.
     - The dense level's views are written with the extracted wires. Release 1.0's views stay as
       released (DR-11), and its integration notes give the arcs with the wires and tell a chip
       team not to close port paths against the 1.0 views.
     - The dense level's views read by ``scripts/read_views.tcl``; run record "Timing and power of
       the hand-off views against sign-off".
     - Passed for the dense level; release 1.0 keeps its views (DR-11).
