Comal-MXU specification
=======================

Comal-MXU is the FP8 matrix unit of the training-accelerator test chip. It computes
C = A x B, where A is M x K and B is K x N, and returns every element of C as an FP32 value.
An output-stationary array of 8 rows by 5 columns of processing elements (PEs) computes 40
exact products a cycle at 900 MHz. Products are summed in chunks of 32 in a 16-bit float, and
the chunk sums of each output are added exactly in a 96-bit fixed-point accumulator, so a
result does not depend on the order in which chunk sums reach it. The block is one flat ASAP7
hard macro with eight SRAM macros, and its timing target is 900 MHz at the SS corner (0.63 V,
100 C).

M is 1 to 8, K is a multiple of 32 from 32 to 65,536, and N = 2 x COLS. You choose the A
format and the B format (OCP E4M3 or E5M2) for each tile. The ports, the registers and the
bit-exact arithmetic are specified in the Comal-MXU interface, and the internal signals of
each unit in the Comal-MXU microarchitecture.

The column count COLS sets most of the area. It was chosen within 3 to 6 after the first
synthesis, to come nearest to the estimate of 50,000 placed cells, and is 5, so N = 10. The
synthesis of commit 5fab44a, repeated at each column count, put 5 columns nearest, at about
50,000 to 53,000 placed cells (run record "Column count from the first synthesis"), and the
sign-off run at commit 9ebb427 placed 52,924. A k-step of B is then ten bytes, more than one
64-bit word, so a k-step takes two fill beats and the fill port runs without margin.

Data flow
---------

Fill
~~~~

For each tile you write one descriptor (M, K / 32 and the two formats) to the register file,
which pushes it into a four-entry asynchronous FIFO. The slave checks a ``DESC`` write in its
data phase, so it answers after one wait state with OKAY or ERROR. You then send 2K fill
beats, two per k-step. The first beat of a step holds A[r][k] in byte r of bits 63:0 and
B[k][0] to B[k][7] in bits 127:64, and the second holds B[k][8] and B[k][9] in the lowest
two bytes of bits 127:64. The feeder writes the A bytes of the first beat into an A bank at
address k, and the two B words into a B bank at addresses 2k and 2k + 1.

The core takes a descriptor from the queue when it can give the tile's first segment an empty
bank pair, two cycles before the fill port takes the tile's first beat.

Banks and segments
~~~~~~~~~~~~~~~~~~

The four 256x64 single-port SRAMs form two bank pairs, each of one A bank and one B bank. A
pair holds one segment of up to 128 k-steps, because the B bank takes two of its 256 words for
each step. The A bank uses 128 of its words. One pair is filled while the other is read for
compute, and the two swap at the end of every segment. A segment never spans two tiles, so a
K = 1024 tile is eight segments and a K = 32 tile is one segment of 32 steps. A bank is only
written or only read during a segment, which is why single-port SRAMs are enough.

Skewed injection
~~~~~~~~~~~~~~~~

For each k-step the feeder reads one A word and two B words from the compute pair, so the B
compute bank is read in every cycle and the A bank in every second cycle. Row r receives its
A byte r cycles late and column c its B bytes c cycles late. A moves east and B moves south
one PE per cycle, so every PE meets the A and B bytes of the same k-step. The
controls travel with the data. Valid, chunk start, chunk end, the tile tags and the A format
move east with A, and the phase and the B format move south with B. A tile boundary therefore
crosses the array diagonally over 2 + 7 + COLS cycles (14 at 5 columns), and no control or
format signal is broadcast to the PEs. The A lanes of rows at or above M carry valid at 0 and
hold their data.

Processing element
~~~~~~~~~~~~~~~~~~

PE (r, c) owns outputs (r, 2c) and (r, 2c+1). It has one exact multiplier and one FP16 adder
of two pipeline stages. In phase 0 it multiplies A[r][k] by B[k][2c], and in phase 1 by
B[k][2c+1]. Stage 1 aligns the product and adds it to the running sum, and stage 2
normalizes, rounds, saturates and flushes. The two outputs alternate in the adder, so each
output's sum goes round a loop of exactly two registers and takes a new product every second
cycle. The loop also holds the chunk-start select and the hold for an invalid step. Deeper
pipelining cannot shorten it, and this loop is why a k-step takes two cycles.

Chunk sums and shadow chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After 32 products the output's chunk sum, its NaN flag and its tags (tile slot, first chunk of
the tile, last chunk of the tile) move into the output's shadow register, and the next
product starts a new sum. The ten shadow registers of a row form a shift chain that carries
the row's chunk sums east to the array edge. Each move depends only on the neighbouring
registers, so nothing is broadcast along the row. The chain must be empty before the next
chunk ends, 64 cycles later. A row drains in about 50 cycles, because four rows share one RMW
unit that takes one sum a cycle (40 sums) and the chain adds its length of 10.

Read-modify-write units
~~~~~~~~~~~~~~~~~~~~~~~

Rows 0 to 3 drain into RMW unit 0 and rows 4 to 7 into unit 1. Each row has a two-entry
buffer in front of the unit's round-robin arbiter. The unit converts each chunk sum to a
96-bit two's-complement integer in units of 2^-39, reads the output's stored sum, adds, and
writes the result back. It acts only on the tags that arrive with the sum, never on the
sequencer's tile boundary. A sum tagged first chunk is written without a read, so a slot needs
no clearing between tiles. A row of a slot is complete when the unit's count of written sums
tagged last chunk reaches 10, one for each output of the row.

A unit keeps the 96-bit sum and the NaN flag of an output at one address across its two 1R1W
128x64 SRAMs, with bits 63:0 in one and bits 95:64 and the flag in the other. The address is
{slot, row[1:0], column[3:0]}, so it spans all 128 entries, of which the 80 with a column below
10 hold sums. A unit receives 40 chunk sums in every 64 cycles against its rate of one a
cycle, and the read cycles left over serve the drain. Sums of one output arrive one chunk
apart, which is 64 cycles less the spread of the row drain and far longer than the unit's
pipeline. A read therefore never meets a pending write to its own address, and the unit
needs no bypass.

FP32 drain
~~~~~~~~~~

Tiles use slots 0 and 1 in turn, so one tile is read out while the next one accumulates. When
every row below M of the current slot is complete, the drain reads the slot's sums through
the units' read ports in cycles that the units leave free. It rounds each sum to FP32 and
sends the values in row-major order, four to a beat, through a skid buffer. The values are
packed continuously, so a beat can hold the end of one row and the start of the next. A tile
takes ceil(M x 10 / 4) beats, and unused lanes of its last beat are zero, so no beat holds
values of two tiles. M x 10 is a multiple of 4 only for even M, so every tile with odd M ends
in a beat with two zero lanes (DR-10). The slot is released, and ``DONE`` counts the tile, when
its last beat has been taken.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - Unit
     - Instance
     - Clock
     - Placed
   * - AHB-Lite slave and register file
     - ``u_regs``
     - hclk
     - south edge, beside the AHB pins
   * - Tile sequencer
     - ``u_seq``
     - clk, not gated
     - south edge, below the array
   * - Operand feeder
     - ``u_feed``
     - fill group, compute group
     - west band, in the channel between the 256x64 SRAMs
   * - PE array
     - ``u_array``
     - one group per row
     - centre, rows 0 to 3 in the upper half
   * - RMW units
     - ``g_rmw[0].u_rmw``, ``g_rmw[1].u_rmw``
     - one group each
     - north-east and south-east corners, with their SRAMs
   * - FP32 drain
     - ``u_drain``
     - own group
     - east edge, between the two RMW corners
   * - Clock gates
     - ``g_gate[i].u_gate``
     - clk
     - each beside its group

Arithmetic
----------

The rules for products, rounding, flushing, saturation and NaN are given in the arithmetic
section of the Comal-MXU interface. The ranges that size the datapath follow from them.

Products
   An E4M3 significand has 4 bits and an E5M2 significand 3, so a product has at most 8
   significant bits and fits the 10-bit FP16 significand exactly. The largest product, of two
   E5M2 values of 57,344, is about 1.53 x 2^31, below the FP16 saturation value (2 - 2^-9) x
   2^31, so no product saturates. The smallest non-zero product is 2^-32, from two E5M2
   subnormals. Only products of two E5M2 operands fall below 2^-30, the smallest FP16 normal.
   The adder takes them exactly, and only the rounded sum is flushed.

Chunk sums
   A chunk sum is zero or an FP16 value of magnitude 2^-30 to (2 - 2^-9) x 2^31. Every such
   value is a whole multiple of 2^-39, the spacing of FP16 values at the smallest exponent,
   and is below 2^32.

Second-level sums
   With its LSB at 2^-39, the 96-bit sum holds every chunk sum exactly and covers magnitudes up
   to 2^56. A tile of K = 65,536 has 2,048 chunks, which sum to below 2^32 x 2^11 = 2^43. The
   sum therefore never overflows and keeps 13 bits of margin. The width needed is 71 bits for
   one chunk sum, 11 more for 2,048 of them and a sign bit, 83 in all, and 96 bits fill one and
   a half SRAM words.

FP32 results
   A non-zero second-level sum lies between 2^-39 and 2^43 in magnitude, well inside the
   normal FP32 range, so a result is never subnormal or infinite. Rounding to FP32 is the only
   rounding after the chunk sums.

The second level is the exact accumulator of Kulisch, as presented in section 2 of
"Exploration architecturale de l'accumulateur de Kulisch" (Y. Uguen and F. de Dinechin,
Compas 2017). It is a fixed-point word wide enough for the whole exponent range of its
inputs, so that no addition rounds. As in the RAM-held variant of section 2.2, the
accumulators are held in memory, one per output. Each address holds a whole 96-bit sum across
the unit's two SRAMs and is updated with one 96-bit add, so no carry passes between addresses
and no table of word states is needed.
Negative chunk sums are added in two's complement, as in section 3, so there is no borrow.

The design departs from the register-split variant of section 2.3, in which each sub-adder
keeps its carry in a register and passes it to the next word one cycle later. That works
for one accumulator that takes every input. Here consecutive updates belong to different
outputs, so a registered carry would be added into the wrong output's sum (DR-9). If placed
timing calls for the 96-bit add to be split into two 48-bit halves, the upper half and its
carry travel down the pipeline with their own address. Section 2.2 notes that the RAM-held
variant is hard to pipeline, because an accumulation waits for the previous write. That limit
does not arise here, because the next sum for an address arrives many cycles after its write.

Throughput
----------

The array computes 8 x COLS products per cycle at full rate, 40 at 5 columns. Each PE makes
two products per k-step, one for each of its outputs, so a k-step takes two cycles and a tile
of K = 1024 takes 2,048 cycles of compute. A tile boundary is only a chunk boundary at which
the RMW units switch slots by tag, so back-to-back tiles run without a bubble.

Fill and compute are matched. A k-step takes two fill beats, and the fill port takes one beat
a cycle, so a segment of 128 steps fills in 256 cycles while the previous one computes for
256. The sequencer assigns the next segment in the cycle in which the last one completes, and
the fill port still pauses for about two cycles at each bank swap, so a segment takes about
258 cycles. Nothing is buffered ahead, so every gap in ``fill_valid`` while the block computes
delays the compute by the same number of cycles.

The sustained workload is eight back-to-back tiles with M = 8 and K = 1024, with
``fill_valid`` and ``res_ready`` held at 1. Its efficiency is 100 x (products computed) /
(8 x COLS x cycles from the first fill beat accepted to the last result beat sent), and the
limit is 95%. The eight tiles are 64 segments and compute for 8 x 2,048 = 16,384 cycles. The
fill of the first segment adds 256 cycles, the 63 later bank swaps add 126, and the passage of
the last chunk through the array, the row drains, the RMW units and the drain adds 166. That
gives 16,384 / 16,932, or 96.76%, which the bench measured in the sign-off run at commit 2be52f3.

With ``res_ready`` at 1, a tile's last result beat comes at most 462 cycles after its last fill
beat, if the previous tile has completed by then. The last segment's 128 steps are issued in
the 256 cycles after the last fill beat, and the passage above adds 166 at M = 8. The next
tile's chunk sums can then hold an RMW unit's read port for up to 40 more cycles, one chunk's
40 sums at one a cycle. Only one such chunk falls in the drain, because the first chunk of the
next tile is written without reads, and the second comes when fewer than 24 of the drain's 80
reads are left, which fit in the 24 free cycles before the third. Fewer rows or a shorter last
segment give less.

Each RMW unit receives 4 x 10 = 40 chunk sums per 64-cycle chunk against one a cycle. A sum
tagged first chunk is written without a read, so a tile of C chunks takes 40 x (C - 1) reads
of each unit for updates and 40 for the drain, 40 x C in all, against 64 x C cycles. A tile's
results take ceil(M x 10 / 4) beats, 20 at M = 8, against 2,048 cycles of compute, so the
result port is rarely busy.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 16 38

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - clk
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - every unit except ``u_regs``, and every SRAM
   * - hclk
     - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - ``u_regs``

The two clocks are asynchronous. Every signal that crosses between them goes through one of
these:

* The descriptor FIFO, whose entries are written in hclk and held until the core reads them,
  with Gray-coded write and read pointers through two-register synchronizers.
* A two-register synchronizer on a level (busy, the reset requests and acknowledges).
* A two-register synchronizer on the Gray-coded 16-bit ``DONE`` count.

In ``func`` each crossing path is bounded by a maximum delay of 1.0 ns, and its hold check is
removed. A value that leaves one domain therefore reaches the other's synchronizer output
after at most 1.0 ns and two periods of the receiving clock. The margins below are sized from
that bound.

* The core raises busy at least five clk cycles before it advances the read pointer, and
  lowers busy five clk cycles after ``DONE`` has counted a tile. Two values that leave clk
  together reach hclk's synchronizer outputs at most the 1.0 ns bound plus one hclk period
  (3.0 ns) apart, and five clk cycles exceed that (5.6 ns at 1.111 ns, 4.5 ns at 909 ps), so
  hclk never sees the pointer move before busy rises, nor busy fall before the new count (SR-3).
* A Gray count changes one bit at a time, but a core reset clears several bits at once. From
  the cycle in which hclk sees a core reset request until the handshake ends, the register
  file therefore shows ``DONE`` as 0 and ``LEVEL`` as 0. The core clears its count and read
  pointer only while it sees the fabric side's acknowledge, and releases its request five clk
  cycles later, so the cleared values have reached hclk before the request falls (SR-4). It
  also holds its acknowledge of a fabric request for five clk cycles after it clears the read
  pointer.
* The fabric side clears its write pointer when it acknowledges a core request, or when it
  sees the core's acknowledge of its own request. It keeps its acknowledge or request for at
  least two more hclk cycles (4.0 ns), which exceed the 1.0 ns bound plus two clk periods
  (3.2 ns).

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 42

   * - Reset
     - Clock
     - Inside the block
     - A reset of this domain alone
   * - ``rst_n``
     - clk
     - Registered twice in the sequencer, then fanned out as ``core_reset_n``. While
       ``rst_n`` or either register is 0, every clock-gate enable is forced on.
     - Clears the sequencer, feeder, array, RMW units and drain, discards every tile in
       flight, empties the descriptor queue, sets ``DROPPED`` if the queue held a
       descriptor, and clears ``DONE``. ``fill_ready`` and ``res_valid`` are 0 after every
       edge that samples ``rst_n`` low and for two cycles after the release.
   * - ``hresetn``
     - hclk
     - Resets ``u_regs`` directly, so the slave leaves reset on the same edge as the AHB
       master. The slave takes no transfer while ``hresetn`` is 0.
     - Clears the register file, including ``DROPPED``, and empties the descriptor queue
       without setting ``DROPPED``. A tile that the sequencer has already taken completes, is
       sent and is counted.

Both resets are active-low and synchronous, and the chip's reset controller releases each
one synchronously to its own clock. They are timed inputs, so no reset synchronizer sits in
the block. At power-up both are held low together, with both clocks running, for the time
that the interface gives. Either reset empties the queue through a request and acknowledge
handshake. The resetting domain holds its request until the other domain acknowledges, and
both pointers are then cleared together. While the handshake runs, ``FLUSHING`` reads 1,
``LEVEL`` reads 0 and ``DESC`` writes get ERROR. The Resets section of the Comal-MXU interface
gives what you see at the ports and registers in every case, with the bound on the
handshake's length.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, both clocks at full rate.
   * - ``shift``
     - 1 to shift, 0 to capture
     - 1
     - Scan shift and capture, both clocks at 100 MHz from one tester clock, in phase.

Full scan uses mux-D scan flops with the synchronous resets. There are 16 chains, 15 on clk
and one on hclk, so no chain crosses a clock. The clock gates take ``scan_en`` on their test
input, and ``scan_mode`` holds every SRAM chip enable low.

In ``shift``, ``scan_en`` is 1 to shift and 0 for the capture cycle. It is timed as an input
within the shift budget (40% of 10 ns, against clk), so its tree to every scan flop and clock
gate, and the capture after the last shift, are checked at the shift clock. Capture at the
functional rate is not timed. The shift constraints take both clocks from one tester clock, in
phase, so the paths between clk and hclk are timed as single-cycle paths at 10 ns, hold
included. The tester must therefore drive ``clk`` and ``hclk`` from one clock, in phase, during
shift and capture. At the slow corner hclk reaches its registers about 145 ps before clk
reaches its own (64.9 ps against 210.3 ps in the timing sign-off run at commit 79c1c49), so the
paths from hclk into clk need hold buffers. The ECO stage of the layout run at commit 79c1c49
repaired 89.4 ps of shift-mode hold misses there with 220 buffers.

Clock groups and gating
~~~~~~~~~~~~~~~~~~~~~~~

With the clock running and no tile queued, standard-cell power must be at most 12% of full
load, so the array's clock is gated a few levels below the root. Thirteen groups have their
own gate: one per PE row, one per RMW unit, the feeder's fill side, its compute side and the
drain. At idle every group is off, and only the clock trunk, the enable registers, the
sequencer and the AHB slave toggle.

A half-row tile (M = 4) must draw at most 60% of full-load standard-cell power. Let U be the
share of full-load power that does not scale with M. Half load is then U + (1 - U) / 2 =
(1 + U) / 2 of full load, which is at most 60% only if U stays below 20%. The fill side, the
B reads and skew registers, the sequencer and the trunk run at M = 4 as at full load. At 5
columns the fill port takes a beat in every cycle of compute at any M, so the fill side's gate
is open while a tile computes and saves power only between tiles and at idle. U is kept down
by the rest: the rows at or above M are gated, and so is RMW unit 1 when M is 4 or less, the
feeder registers and shifts only the A bytes of rows below M, and the drain is gated between
bursts.

An enable follows the work pending in its group, never the current tile's M alone, because
the rows, the RMW units and the drain still hold the previous tile's sums after the next tile
has started (DR-3). The sequencer computes every enable one cycle early, and a register
beside each gate holds it, so the gating check sees only a short path from it. The raw ``rst_n``
is ORed into every enable at the gate, so that the gates open at the first edge of a reset, and
its path into the gates is timed as a port path of ``rst_n``. The enable conditions
of each group are listed in the Comal-MXU microarchitecture. The SRAM clock pins are not
gated, because macro power lies outside the two ratios and chip enables keep an idle SRAM
quiet. Operand isolation needs no global signal, because a PE holds its multiplier inputs
while the valid bit that travels with the operands is 0.

A balanced trunk brings clk to every gate with the same insertion delay, and each gate stands
beside its group and drives a short balanced subtree of its own (DR-7). The 245 ungated
registers of the sequencer and the feeder hang under two roots, one at the centre of each unit's
registers. Each SRAM clock pin hangs on a branch buffer beside its SRAM. Left to the tree
builder, the SRAM pins would get a tree of their own that clocks them well before the registers.
An early SRAM clock eases hold at the SRAM inputs and gives the read path more time. It takes the
same time from the paths into the SRAM inputs, and it counts against the skew limit, which
includes the SRAM pins. The trunk is built last and balances the gates, the roots and the SRAM
branches by the delay behind each, so release 1.0 and the dense level clock the SRAM pins with
the registers. The low-power level clocks them 17 to 35 ps early (section "Low-power level").
The tree uses LVT buffers (BUFx12_ASAP7_75t_L) and routes on M4 to M7.

Core-domain skew must stay within 80 ps, and the tree is built to this budget:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Item
     - ps
   * - Skew limit of the core domain
     - 80
   * - Skew target within each subtree, under a gate or a root
     - 30
   * - Skew target of the trunk, across gates, roots and SRAM branches
     - 30
   * - Left for detailed routing, extraction and the other corners
     - 20
   * - Largest distance of a port register from the mean arrival (the sign-off's limit)
     - 30

Port budgets refer to the register nearest the mean arrival, which is why a port register must
stay near the mean. The insertion delay costs no port budget for the same reason, but the chip
sees it, as the Comal-MXU integration notes explain. The exception is ``rst_n`` into the clock
gates, whose clock arrives ahead of the registers by the delay of the subtrees below them, so
that path keeps less of the budget than a path into a register (design review, DR-38). In the layout run at commit 79c1c49, clk
reaches its 8,680 registers and 12 SRAM clock pins in 197.0 to 220.2 ps at the slow corner
(mean 208.9 ps, skew 23.2 ps), and every port register lies within 12.0 ps of the mean. The skew
is 13.5 ps at the typical corner and 13.2 ps at the fast corner. hclk has a tree of its own to
the 165 registers of ``u_regs``. The timing sign-off run at the same commit puts its mean
arrival at 64.9 ps at the slow corner.

Floorplan
---------

The outline is a rectangle of 1.5:1, wider than tall, at 54% utilization of cells and macros
over the core. It was computed from the synthesized netlist and fixed at RTL freeze. The
synthesis of commit ce3a578, at RTL freeze, gave 6,366.5 um2 of standard cells. The macros take
3,932.5 um2 by their footprints: four 256x64 SRAMs of 16.72 x 42 um (2,809 um2) and four 128x64
SRAMs of 8.36 x 33.6 um (1,123.6 um2). The synthesis report counts the SRAMs at their Liberty
area, which is 80 um2 smaller, so its total is 10,219.2 um2. The core area is then
(6,366.5 + 3,932.5) / 0.54, or 19,072 um2. The die is kept at 1.5:1 with a margin of 2.16 um
around the core, so its height H solves (1.5 H - 4.32) x (H - 4.32) = 19,072 um2. That gives a
die of 174.528 x 116.370 um (20,310 um2) and a core of 170.208 x 112.050 um, on the placement
grid. The floorplan of the layout run at commit 79c1c49 reports 54.0% of the core. Taps,
buffers, repair and the clock tree raise it to 60.5% after the ECO stage of that run.

::

                                north: scan pins
          +-----+----+-----+------------------------------+--------------+
          | B0  |    | B1  |  B injection along the top   |  SRAM  SRAM  |
          |     |    |     |                              |  RMW unit 0  |
    west: +-----+ ch +-----+                              +--------------+  east:
    fill  | A0  |    | A1  |  PE array, 8 rows x 5 cols   |  drain and   |  result
    port  |     |    |     |  rows 0 to 3 above 4 to 7    |  result regs |  port
          |     |    |     |  A injection into the rows   +--------------+
          |     |    |     |  gates beside their groups   |  RMW unit 1  |
          |     |    |     |                              |  SRAM  SRAM  |
          +-----+----+-----+------------------------------+--------------+
            south: sequencer and AHB slave, AHB pins, clk, hclk, resets

The 256x64 SRAMs stand in the west band in two columns, B banks at the north edge of the
core and A banks at the south edge, because B enters along the top of the array and A enters
along its west side. Their signal pins lie on one long edge (M4), so the outer column is
mirrored and the pins of both columns face a feeder channel of 12 um between them. The band
is about 16.72 + 12 + 16.72 + 2, or 47 um wide, and the two banks of a column, with halos,
take 88 of the core's 112 um of height. The fill data cross the outer column on M5 to M7,
which the macros leave free, and the read data cross the inner column to the array.

The 128x64 SRAMs stand in pairs at the north-east and south-east corners, side by side, with
their pins facing west toward their RMW unit's logic. The inner SRAM's pins face the logic
directly. The outer SRAM stands on the east edge of the core, its pins face a channel of 12 um
between the two, and their wires cross the inner SRAM on M5 to M7. Each pair, with halos, is
about 35.6 um tall, which leaves about 41 um of the east edge between the pairs for the drain
and the result port's registers.

Rows 0 to 3 belong in the upper half of the array and rows 4 to 7 in the lower half, so each
row drains east into the nearer RMW unit. Release 1.0 does not hold its placement to this
order, because its placement has no fences. In its layout, row 0 lies at mid-height on the
west side between the feeder banks, and row 4 lies partly in the upper half (the floorplan
picture of release 1.0). Its timing and skew meet their limits, and the layout stays as
released. The dense level fences the rows into their halves (section "Dense outline").

Every macro keeps a 2 um halo. Each pin edge keeps room for about five hold buffers per input
beside the pins. The signal ports are placed on these edges:

.. list-table::
   :header-rows: 1
   :widths: 18 58 10 14

   * - Group
     - Ports
     - Pins
     - Edge
   * - Fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - 130
     - west
   * - Result
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``
     - 130
     - east, between the RMW corners
   * - AHB-Lite
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 86
     - south
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - south
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - north

The clocks enter on the south edge. The clk trunk runs from its pin to the gates, each beside
its group, and hclk serves only the AHB slave beside its pins.

Power grid
----------

M1 and M2 carry the cell rails. Straps on M5 (vertical) and M6 (horizontal) cover the core
and cross the SRAMs, whose supply pins are M4 straps. M8 (horizontal) and M9 (vertical) carry
the block's supply pins, and M7 is left to signals except for the via stacks. Signals route on
M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Layer
     - Width
     - Pitch of a pair
     - Placement
   * - M1, M2
     - 0.018 um
     - 0.27 um
     - Rails on every cell row.
   * - M5
     - 0.12 um
     - 5.4 um
     - VDD and VSS 0.072 um apart, over the core and the SRAMs.
   * - M6
     - 0.288 um
     - 5.4 um
     - VDD and VSS 0.096 um apart, over the core and the SRAMs.
   * - M8
     - 1.6 um
     - 10.8 um
     - One strap in every gap between M6 pairs, VDD and VSS in turn. These are supply pins.
   * - M9
     - 1.6 um
     - 21.6 um
     - VDD and VSS 2.0 um apart. These are supply pins, 8 for each net.

The M5 and M6 widths are ones that the kit's width tables allow on those layers. A pitch of
5.4 um (20 cell rows) is less than the 8.36 um width of the 128x64 SRAM, so at least one M5
pair crosses every SRAM and joins its M4 supply straps. The pairs take about 6% of M5 and 12%
of M6, and the rest of both layers is left to signals and the clock tree. M6 pairs leave gaps
of 4.73 um, which take the 1.6 um M8 straps. An M8 strap sits in a gap so that a stack from M5
to M8 never lands on an M6 strap of the other supply. A stack has at most eight rows of cuts at
0.078 um, because a longer one leaves an M6 pad taller than the 640 nm that the kit allows on
that horizontal layer. The eight-row stacks raised the drop at the east SRAMs to 3.74% with an
M8 strap in every other gap, so every gap now holds one (run record "Power grid: DRC and IR
drop"). The M9 pitch is four M6 pitches, which gives the chip eight pins of each net to feed.

Static IR drop must be at most 3% on each of VDD and VSS. It is analysed at the typical
corner with the activity of the sustained workload, and with the SRAMs at 2.0 mW (256x64) and
2.5 mW (128x64) each at full rate. Both SRAM figures are estimates. The sign-off command adds
them to the SRAMs' own Liberty power, 30.1 mW for the eight at full load. The drop is measured
from the block's own supply pins, and the chip's drop to those pins comes on top of it. Fed over
every M9 pin, the sign-off run at commit 9ebb427 measured 2.10% (14.7 mV) on VDD and 1.98% on
VSS, at 73.3 mW for the block. The Comal-MXU integration notes give the drop with a bump feed.

Dense outline
-------------

The production die carries 4,096 instances of the block, so a second level, ``comal_mxu_dense``,
lays out the same netlist in a smaller outline. It has the same RTL (COLS = 5), ports, clocks,
modes, constraints and limits as release 1.0, the same pin edges and the same arrangement of
macros. Its limits add a die-area goal of at most 17,000 um2. Its settings are in
``flow/comal_mxu_dense/config.tcl``, which reads release 1.0's settings and changes only what is
given below. You build it with ``LEVEL=comal_mxu_dense`` on the make command line.

Outline
~~~~~~~

The outline is 1.5:1 at 65% starting utilization, from the same areas as release 1.0: 6,366.5
um2 of cells at RTL freeze and 3,932.5 um2 of macro footprints. The core area is then 10,299.0 /
0.65, or 15,845 um2. With the 2.16 um margin, the die height H solves (1.5 H - 4.32) x (H -
4.32) = 15,845 um2, which gives a core of 155.250 x 102.060 um, exactly 2,875 sites of 0.054 um
by 378 rows of 0.27 um. The die is 159.570 x 106.380 um, 16,975 um2, 16% below release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Release 1.0
     - Dense
   * - Core
     - 170.208 x 112.050 um
     - 155.250 x 102.060 um
   * - West edge between the B and A banks, halos taken off (two banks of 42 um)
     - 24.0 um
     - 14.1 um
   * - Span for the fill pins on that edge, 1 um clear of each halo
     - 22.0 um
     - 12.1 um
   * - East edge between the RMW pairs, halos taken off (35.6 um a pair)
     - 40.8 um
     - 30.9 um
   * - Width between the feeder band and the east pairs, halos taken off
     - about 92 um
     - about 77 um
   * - Cells over the core less the macros and their halos, at the floorplan
     - 47%
     - 63%

The 130 fill pins need about 8.3 um of the 12.1 um west span on the M4 and M6 tracks, so the
pins fit and the macros stay where release 1.0 has them.

Placement
~~~~~~~~~

The PE rows are fenced into their halves of the array for global placement: rows 0 to 3 above
the core's middle row edge (y = 53.19 um, row 189 of 378), and rows 4 to 7 below it. Synthesis
flattens the design, so only registers keep the name of their PE. Every other cell takes the
unit of most of its neighbours on signal nets, one ring at a time out from the named cells.
Clock, scan and reset nets and nets of over 64 pins take no part in that vote. Each fence spans
the core's height, and its width is the PE cells' share of the free area, so that the PE cells
and the other units stand at the same density. The PE cells are 71.3% of the cell area, which
gives fences of 71.1 um, starting 1 um east of the feeder band's halo (x = 50.6 to 121.7 um).
The feeder, the sequencer and the AHB slave are placed in the west band, and the RMW units and
the drain in the east band, as in the floorplan above.

The fences serve global placement only, and are taken away before repair, the clock tree and
legalization, which move cells locally. They would otherwise keep every new buffer out of the
array. The floorplan check then holds every register of each PE row to its side of the middle
row edge.

The placement density is 0.74. The cell area grows to about 7,500 um2 with taps, buffers and
repair (release 1.0: 7,509 um2), and the core less the macros and their halos is about 10,170
um2, so the cells stand at about 74% on average.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's layers, widths and via stacks. The M5 and M6 pitch of 5.4 um is
set by the 8.36 um width of the 128x64 SRAM, which at least one M5 pair must cross, and the M8
straps sit in every gap between M6 pairs, as in release 1.0. The M9 pitch is derived again. At
21.6 um the 155.25 um core takes eight VSS straps but only seven VDD straps, and the nearest VDD
pin to the north-east SRAM pair is 13.5 um away. The first layout dropped 3.09% on VDD there,
over the 3% limit. Eight pairs of each net take seven pitches and one pair of 5.2 um, which is
155.0 um at a pitch of 21.4 um. They start 1 um inside the west edge of the core, and the last
VDD strap ends 0.75 um past its east edge, inside the die's margin. The drop is then
2.44% on VDD and 2.04% on VSS, fed over the M9 pins, with the SRAM power as in section "Power
grid" (run record "Dense outline: first layouts of comal_mxu_dense").

The fabric clock's tree is built to the core clock's mean insertion delay at the slow corner.
In ``shift`` both clocks come from one tester clock in phase, and the paths between them then
meet hold in the tree rather than by buffers added in the ECO stage. Buffers (BUFx4, LVT) are
added in series between the ``hclk`` port and its tree until the fabric clock's mean latency is
within 10 ps of the core clock's. This moves every ``hclk`` arc of the dense level's views by the
added latency, and the integration notes give the figures.

Low-power level
---------------

The production die's 4,096 instances make power the next limit, so a third level,
``comal_mxu_lp``, cuts the dense level's power without changing what the block does. It has the
dense level's outline, pins, macro places, clocks, modes, constraints and limits, and its limits
add two power goals at full load in the sign-off power check's terms: standard-cell power (its
sequential, combinational and clock groups) at most 22.9 mW, about 10% under the dense level's
25.3 mW, and block power at most 63.0 mW, 14% under its 73.5 mW. Block power as sign-off counts it adds the
SRAM views' own power and the SRAM power of section "Power grid" (18.0 mW). The power check of
the project adds a third: idle block power with the SRAM views at most 4.0 mW.

The level's RTL is the frozen RTL with ``COMAL_LOW_POWER`` defined, which its design file
``designs/comal_mxu_lp.json`` sets. It is synthesized into ``build/comal_mxu_lp/synth``, so the
frozen levels never read its netlist. Its settings, ``flow/comal_mxu_lp/config.tcl``, read the
dense level's and change only what is given below. You build it with ``LEVEL=comal_mxu_lp`` on the
make command line. Every signal pin is placed where the dense level's committed LEF view has it,
so the level can take the dense level's place on a die without a change to the chip's routing.

Where the dense level's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check of the dense level's release layout, at the typical corner with the sustained
workload, gave 25.81 mW of standard cells and 30.12 mW in the SRAM views, and 31.35 mW with
nothing queued, of which 30.09 mW was SRAM views. The kit's SRAM views charge 1.345 pJ on each
edge of each clock pin whatever the enables, and the 128x64 has two clock pins, so chip enables
do not keep an idle SRAM quiet in these views. Of the standard-cell power, 11.89 mW was in the
8,845 scan flops and 5.05 mW in the clock network. The flops split by register bank as follows,
and the changes below were chosen from this split.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Bank
     - Flops
     - Full load
     - Loads on
   * - PE shadow registers and their tags (``even_*``, ``odd_*``)
     - 1,920
     - 2.10 mW
     - 2c + 1 and 2c + 2 of every 64 cycles in column c, 2% to 16%
   * - RMW row-buffer entries (``entry``)
     - 384
     - 0.42 mW
     - 5 of every 64 cycles each
   * - RMW completion counts (``complete_count``)
     - 64
     - 0.07 mW
     - about 2% of cycles
   * - RMW pipeline, address and sum registers (``pick_sum`` to ``write_sum``)
     - 688
     - 1.02 mW
     - 40 of every 64 cycles
   * - Feeder registers
     - 745
     - 1.14 mW
     - every cycle of compute at 5 columns
   * - Drain registers
     - 692
     - 0.06 mW
     - only while a slot is read, behind the drain's gate

Power changes
~~~~~~~~~~~~~

The define adds 110 clock gates to the thirteen group gates. The Comal-MXU microarchitecture
lists each with its enable.

* SRAM clock gates. Each of the 12 SRAM clock pins gets a gate in its wrapper, enabled by the
  registered enable that its port samples on that edge: the chip enable of a 256x64, and the
  read or write enable of a 128x64's ``rclk`` or ``wclk``. The enables come straight from
  registers, so the gate passes exactly the edges on which the macro would have sampled its
  enable high, and the macro sees the same operations. In ``shift`` the gates open on
  ``scan_en``, and ``scan_mode`` keeps the chip enables low as before.
* Bank gates. A bank of at least eight flops that loads in well under half of the full-load
  cycles gets its own gate: each PE's two shadow registers with their tags, each RMW row-buffer
  entry and each RMW unit's completion counts, 98 gates in all. The RMW pipeline registers load
  on 62% of the cycles and the feeder's registers on every cycle of compute, so they keep their
  hold multiplexers. The drain's registers already stand behind the drain's gate. A bank gate's
  enable is its bank's load condition or the registered reset, like the group gates' (DR-15),
  and its test input is ``scan_en``. A shadow register or an entry then loads on every gated
  edge, without its hold multiplexer. The eight counts of a unit share one gate and keep their own
  conditions.

None of the changes touches function, and the locked testbench runs unchanged on the new RTL.
Synthesis gives 45,450 cells (47,771 without the define) and 9,996.2 um2 (10,211.5 um2), since
the 2,304 flops of the shadow registers and the row-buffer entries lose their hold multiplexers.

The SRAM part of the saving rests on the kit's SRAM views, which charge every clock edge whatever
the enables. A compiled SRAM that gates its own clock behind its chip enable would show much
less of it. The standard-cell saving is given apart in every figure of this level.

Clock tree
~~~~~~~~~~

Each SRAM gate stands in the trunk like a group gate. The gate cell is ICGx1, which cannot drive
a macro clock pin within the clock slew limit, so it drives its pin through a buffer
(BUFx4_ASAP7_75t_L) beside the macro (DR-16). While the trunk is built, two more buffers
(BUFx2_ASAP7_75t_L) stand between each gate and its branch buffer, and the trunk balances the
gate with them. They are then taken out, so the SRAM pins arrive about one such pair of buffers
ahead of the registers, 17 to 35 ps at the slow corner on the final layout. The SRAM inputs, which need 50 ps
of hold in the SRAM views and are driven by registers with about 30 ps of clock-to-output at the
fast corner, then have hold margin without buffers, and the read path into the 96-bit add gains
that time (DR-17). The skew check counts the SRAM pins against the 80 ps limit.

The bank gates' subtrees are built before their groups' subtrees, so that a group's subtree
sees the delay behind each bank gate. The tree builder balances these branches only roughly, and
the bank gates and the SRAM lead take the core clock's skew from about 20 ps on the dense level
to 52.5 ps with the SRAM pins on the final layout, within the 80 ps limit. Leaves aim at a clock-pin slew of 45 ps at the slow
corner, against the libraries' pace of 32.6 ps, for fewer and larger leaf clusters.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Legalization after the fences can push a PE cell one row across the middle edge. Placement
moves such a cell three rows into its own half and legalizes again, so that the floorplan check
finds every PE cell in its half.

After setup repair on the built tree, the setup slack is given back for power
(``repair_timing -recover_power``), which sizes down the cells that have slack. Hold is then
repaired first at global routing, whose wires are nearer the final ones. On the level's first
layout, which repaired hold on the placement's wires after the tree, 1,328 of the 3,526 hold
buffers met hold without them on the extracted wires. The ECO stage repairs the last misses on
the extracted wires. The hold buffers of each layout are broken down by capturing pin, clock
group and the scenes that need them by ``scripts/hold_buffers.tcl``.

Global routing may pass up to four gcells over capacity to detailed routing, whose own check
still stops on any fault. The final layout left two, which detailed routing cleared with no
violation. The ECO stage reads the constraints again once it has extracted the wires, as
sign-off reads them, so that the port budgets refer to the extracted tree, and repairs hold to
2 ps.

Speed grade
-----------

The production die also wants a faster part, so a fourth level, ``comal_mxu_1100``, closes the
low-power level's netlist at 909 ps (1.1 GHz) at the same slow corner, with the same
uncertainties and derates. It has the low-power level's die, core, macro places, pins, modes,
scan chains and register map, so a chip can take either block. Its design file,
``designs/comal_mxu_1100.json``, gives clk a period of 0.909 ns and defines ``COMAL_LOW_POWER``,
and the level is synthesized at 909 ps into ``build/comal_mxu_1100/synth``. Its settings,
``flow/comal_mxu_1100/config.tcl``, read the low-power level's and change only what is given
below. You build it with ``LEVEL=comal_mxu_1100`` on the make command line.

The RTL is the low-power level's. The plan allowed RTL changes under a second define,
``COMAL_SPEED``, each only where a timing report of this level called for it: the gate enables'
reset term taken from the first reset register, ``res_ready`` registered at the port, and splits
of the drain's rounding and of the RMW unit's 96-bit add. No report did, since the layout below
met 909 ps with margin on every path class and port group, so the define is not used and the
netlist differs from the low-power level's only by synthesis at the shorter period.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - 1,111 ps
     - 909 ps
   * - Setup uncertainty
     - 33
     - 33
   * - OCV (5% on the launch and capture clock paths)
     - about 65
     - about 55
   * - Scan flop clock-to-output and setup (SDFHx1 at SS)
     - about 105
     - about 105
   * - Logic in a stage within one clock group
     - about 900
     - about 715

The port budgets outside the block are absolute and stay as in section "Port budgets", since the
NoC router beside the block does not get faster: 400 ps on ``fill_valid``, ``fill_data`` and
``res_ready``, 445 ps on ``fill_ready``, ``res_valid`` and ``res_data``, and 1,000 ps on the AHB
ports at 2,000 ps. Inside the block a fill input then keeps 909 - 400 - 33 = 476 ps and a result
output 431 ps, both counted from the mean clock arrival. The other core ports (``rst_n``,
``scan_en``, ``scan_mode`` and the core scan chains) keep half the period, 455 ps, and the
fabric chain's ``scan_in[15]`` and ``scan_out[15]`` half the hclk period, 1,000 ps. The crossings
between the clocks are bounded to 909 ps, one period of the faster clock, so that a Gray pointer
cannot change twice within the bound. The level's functional constraints are
``sdc/comal_mxu_1100_func.sdc``, and shift mode keeps ``sdc/comal_mxu_shift.sdc``.

Synthesis at 909 ps gives 46,875 cells and 10,143.6 um2 with the SRAMs, against 45,450 cells and
9,996.2 um2 at 1,111 ps, since the mapper builds the long stages faster.

Placement
~~~~~~~~~

Each PE row is fenced into its own band of the array for global placement, row 0 at the top and
row 7 at the bottom, each band a whole number of cell rows. The dense and low-power levels fence
the rows only into halves, and the order inside a half is then free. At 909 ps that left rows 6
and 7 with their last column at the array's west side, so RMW unit 1's row buffers, their gates
and its completion counts were drawn 80 um west of the unit. The unit's arbiter then missed by
33.2 ps at ideal clocks, and its clock tree crossed the south-east SRAM with a root branch that
overflowed global routing by one track. With the bands, every row drains at the array's east
edge beside its unit, the worst placed slack at ideal clocks is +37.6 ps, and global routing ends
with no overflow, which this level requires before detailed routing.

Repair and hold
~~~~~~~~~~~~~~~

Setup slack is kept for the clock, so the power recovery of the low-power level is left out.
Repair uses SLVT cells on the critical paths, 9.4% of the cells on the final layout.

Hold is repaired at global routing 5 ps past the check. On the first routed layout, of the 7,314
endpoints within 20 ps of hold on the global routes, 99% lost at most 4.8 ps of hold slack once
the wires were extracted and the median gained 0.2 ps (``scripts/hold_gap.py`` on the endpoint
listings that routing and the ECO stage write), so 5 ps covers all but the last 1%, which the ECO
stage repairs on the extracted wires. The ECO stage then takes out every hold buffer that the
final extraction shows is not needed: one at a time, each only while the worst hold path through
it keeps 5 ps of hold at both corners and in both modes without the buffer's own delay. It routes
the joined nets again and times the block once more. On the final layout this took the hold
buffers from 3,669 to 1,425, and of those, 13 meet hold with that margin without any hold buffer
on their paths, against 1,073 before. Hold buffers stay off the setup-critical paths: the worst
setup path through any of them keeps 102.6 ps at the slow corner, where the level's worst path
keeps 36.1 ps in the same reading (``scripts/hold_buffers.tcl``).

Mask revisions
--------------

The production die orders its base layers (devices, gates and contacts) before its metal layers,
so a change that arrives after the base layers must be made in metal alone, with spare cells that
the layout already holds. Two levels serve this. ``comal_mxu_a0``, the base revision, is the speed
grade with spare cells: its design file ``designs/comal_mxu_a0.json`` gives the speed grade's
netlist byte for byte, which the netlist check compares, in the same die with the same pins, macro
places, row bands, clocks, modes and constraints at 909 ps. ``comal_mxu_a1`` is a metal-only
revision of it that adds a rounding mode. Its base layers equal the base revision's, and it is
signed off at 909 ps with every target of the base revision.

Spare cells
~~~~~~~~~~~

The spare cells are added after global placement, so that they stand where the placement leaves
the logic that they may join, and before the scan chains are stitched. A change in control logic
takes a few registers and the gates that load and select them, so each cluster holds these kinds,
all LVT:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Kind
     - Per cluster
     - Use
   * - ``AO22x1`` (two-input multiplexer with an inverter)
     - 2
     - load and select logic
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decodes and enables
   * - ``INVx1``
     - 2
     - polarity, since a scan flop gives only QN
   * - ``BUFx2``
     - 2
     - long wires, and hold repair of a metal-only change
   * - ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - compares and muxes
   * - ``SDFHx1`` scan flop
     - 1 to 6
     - registers

Every gate input and every spare flop's data input is tied low through a tie cell of its cluster,
at most 16 inputs a tie cell, and the outputs are left open. The gates and tie cells are kept
from repair. The spare flops are left free, since the clock tree builder stops at a kept flop,
and are held by their place in the scan chains: each joins a chain of its own clock by location,
so full scan and every chain's shift still pass. The core clock's spares hang on the ungated
branch, under four roots of their own, one for each quarter of the core, because a spare in a
gated group would capture only while that group runs. The fabric clock's spares stand in the
register file's region.

The clusters stand on a grid of 6 by 4 over the core, 25.9 um by 25.5 um apart, so that every
register is within about 18 um of one, and ten more stand at the centroid of the registers that
a change in control logic is likeliest to touch. A cluster that would fall on a macro or its halo
moves out by the shortest way, and a cluster in the array keeps to the row band of its anchor.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 10

   * - Cluster
     - Registers at its centroid
     - Clock
     - Flops
   * - 24 grid clusters
     - none
     - clk
     - 1 each
   * - ``regs_queue``
     - ``u_regs.queue_entries``
     - hclk
     - 6
   * - ``regs_read``
     - ``u_regs.hrdata``
     - hclk
     - 6
   * - ``regs_write``
     - ``u_regs.desc_pending``, ``write_count``, ``hresp``
     - hclk
     - 6
   * - ``seq_head``
     - ``u_seq.head_*``
     - clk
     - 4
   * - ``seq_segments``
     - ``u_seq.fill_*``, ``compute_*``
     - clk
     - 4
   * - ``seq_slots``
     - ``u_seq.slot_*``, ``next_slot``
     - clk
     - 4
   * - ``drain_slot``
     - ``u_drain.serve_slot``, ``slot_release``, ``release_slot``
     - clk
     - 4
   * - ``drain_round``
     - ``u_drain.u_convert.normal_guard``
     - clk
     - 2
   * - ``rmw0_control``, ``rmw1_control``
     - each unit's ``pick_*`` and ``add_valid``
     - clk
     - 2 each

This gives 34 clusters of 442 gates, 64 flops (46 on clk, 18 on hclk, three times the six that a
per-tile mode bit takes on hclk) and 75 tie cells: 581 cells and 71.2 um2, 0.45% of the core and
1.1% of the placed cells. The spares are placed after the floorplan, so the starting utilization
stays the speed grade's 65.0%. The drain's slot registers stand in the west beside the sequencer,
about 110 um from the rounding stage in the east, so ``drain_round`` holds two flops of its own
beside ``normal_guard``: a flag that gates the rounding increment is registered there, and only
one spare gate enters that stage.

Hold
~~~~

The base revision holds 6 ps of hold at the fast corner in both modes, since a chip that times
the block flat reads hold inside it 4 to 6 ps worse than the block alone. Its routed wires are
extracted as sign-off extracts them (``timing_as_signoff``), because the layout's own extraction
read 11.6% more wire capacitance, which put the speed grade's worst setup path 10 ps below
sign-off's and its hold 2.2 ps above. Global routing repairs hold to 10 ps: on the level's first
layout extracted that way, 99% of the endpoints within 20 ps of hold on the global routes lost at
most 3.6 ps once extracted. The ECO stage repairs every end under 6.5 ps to 7 ps on the extracted
wires, takes out each hold buffer whose paths all keep 8 ps without it, and repairs again what
the removal leaves under 6.5 ps.

Rounding mode
~~~~~~~~~~~~~

Level ``comal_mxu_a1`` lets you choose, per tile, how the FP32 results are rounded. Nothing else
changes: the ports and their timing, ``ID``, ``DESC``, ``STATUS``, ``DONE``, the reserved bits and
the NaN handling are the speed grade's. Its RTL is the speed grade's with the patch
``eco/comal_mxu_a1.patch``, which make applies to a copy in ``build/comal_mxu_a1/source``, so the
frozen RTL of the other levels stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x018
     - ``MODE``
     - RW
     - Bit 0 ``ROUND``: 0 rounds to nearest with ties to even, 1 rounds toward zero. Cleared by
       a fabric reset, kept by a core reset.

Every ``DESC`` write takes the ``ROUND`` of that moment into its queue entry, so tiles of both
modes run back to back and ``MODE`` can change while tiles run. The bit travels with the tile as
the formats do: a fifth field of each queue entry, held in a register of its own beside the
entry, the sequencer's captured descriptor and its segments, and a flag beside each result
slot's row count. The drain registers the flag of the slot that it starts, and that register
alone removes the rounding increment in the converter. The converter rounds the magnitude of
the 96-bit sum, so without the increment the result is the magnitude cut to 24 significant bits
with the sign kept, which is rounding toward zero. The chunk sums round to nearest even in both
modes, and NaN outputs and exact zeros do not change.

A fabric reset clears ``MODE`` and empties the queue, and a tile that the core has already taken
completes in the mode that it was queued with. A core reset discards tiles of either mode and
leaves ``MODE`` alone. The ``MODE`` field of a queue entry crosses into clk under the Gray write
pointer, like the rest of the descriptor.

The rounding-mode testbench (``tests/rounding/comal_rounding_tb.sv``) runs beside the top-level
testbench on the level's RTL. Its expected results come from the reference model in both modes,
through ``tests/rounding/rounding.hex``, which ``model/make_cases.py`` writes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - Guard bit
     - Tiles of every format pair whose sums sit exactly on a tie at the FP32 guard bit, just
       above and just below it, with odd and even LSBs, of both signs, and sums that carry into
       the next exponent, and two tiles with NaN and infinity outputs. Each tile runs in both modes
       back to back, with ``MODE`` written right before each ``DESC`` write.
   * - Mixed
     - Random tiles in random modes with fill gaps and result back-pressure, two seeds.
       ``MODE`` written twice between two ``DESC`` writes and read back while tiles run.
   * - Registers
     - ``MODE`` read back, its reserved bits, a read right behind a write, transfers that are
       not words, and the addresses beside 0x018, which must not reach ``MODE``.
   * - Core reset
     - A core reset with a mode-1 tile in flight and one queued, then a tile with ``MODE`` as
       it stood. A core reset while mode-1 results wait, then tiles of both modes.
   * - Fabric reset
     - A fabric reset with a mode-1 tile taken and one queued, which falls in the data phase
       of a ``MODE`` write. ``MODE`` writes are driven through the reset and ``MODE`` is read
       in the first cycle after it. A one-cycle fabric reset while a mode-1 tile runs.

Metal-only change
~~~~~~~~~~~~~~~~~

A1 is built from A0's final routed database, never from its own netlist, so its base layers,
clock tree, ports, pins, pin order and outline are A0's, and so are the supply layers M8 and M9
with their vias. No tool computes the patch. A0's and A1's synthesized netlists differ in the
twelve new registers and in the cones of ``u_regs.hrdata[0]`` and the drain's ``out_value``, and
``eco/comal_mxu_a1.tcl`` maps those cones onto spare cells by hand: it names each spare that it
uses and each connection that it makes or breaks, finds every existing signal from a named port,
register or clock gate, and checks that no cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Register
     - Spare flop
     - Loads when
   * - ``u_regs.mode_write_pending``
     - ``spare_regs_read_flop_0``
     - a word write to 0x018 starts
   * - ``u_regs.mode_round``
     - ``spare_regs_read_flop_1``
     - the data phase of that write
   * - ``u_regs.queue_round[0..3]``
     - ``spare_regs_queue_flop_0`` to ``3``
     - the entry's fields load
   * - ``u_seq.head_round``
     - ``spare_seq_head_flop_0``
     - the head loads
   * - ``u_seq.pair_round[1:0]``
     - ``spare_seq_segments_flop_0``, ``1``
     - the pair's fields load
   * - ``u_seq.slot_round[1:0]``
     - ``spare_seq_slots_flop_0``, ``1``
     - a tile's first segment starts on the slot
   * - ``u_drain.toward_zero``
     - ``spare_drain_round_flop_0``
     - the drain wakes for a slot while its clock gate is enabled

Each spare flop stores its register as synthesis does, with the next value at D and the inverse at
QN, and holds its value through an ``AOI22``, an ``OAI22`` or an ``AO22`` and inverter beside it
while it does not load. The flops keep their spare names, because the frozen check holds the clock
tree's sinks by name, and the equivalence checks pair each with its register by function, which
needs the register's own polarity. ``toward_zero`` stands on the drain's gated clock in the RTL but
on the free core clock in the layout, so its load also needs the drain gate's enable. The increment
stage takes one spare gate, an ``AO22`` beside ``normal_guard`` that gives the guard's inverse or
``toward_zero`` to the rounding loads alone, so the guard reads as clear while a tile rounds toward
zero. The patch uses 12 spare flops and 44 spare gates of the ``regs_*``, ``seq_*``, ``drain_slot``
and ``drain_round`` clusters, and touches 117 nets.

Only the touched nets are routed again, since an incremental route of the whole database also
moves neighbours and clock trunks. A scratch session from the patched DEF holds every other net as
special wiring with its own shapes. A touched net keeps its old wiring, cut back from the pins
that it lost, and is routed as a branch from it to its new pins. New nets, and old ones whose kept
wiring would stand by a lost pin, are routed whole. The new wiring lies on M2 to M7 at the
default rule, with those layers blocked around the clock tree's rule wires out to the rule's
spacing, because new wires at the layers' least spacing from the fill side's clock root slowed
that clock and took hold from the fill registers. ``scripts/splice_def.py`` puts the wiring into
the patched DEF, failing if any other net changed. The spliced layout is checked (the router's
check, opens, antennas, legal placement, supplies) and timed in both modes at both corners on
sign-off's extraction. The stage stops on any end under 6.05 ps of hold, the 6 ps goal plus the
gap that A0 shows between this extraction and sign-off's, since a metal-only change may repair
hold only with spare buffers, which the patch script would then have to name. A1 needed none. The
masks that the change costs are listed by ``scripts/changed_masks.py`` from the two GDS files
(``make LEVEL=comal_mxu_a1 changed-masks``), which fails on any mask outside M2 to M7 and V1 to
V6.

Base revision B0
----------------

``comal_mxu_b0`` is the next full-mask revision of the production block. It has A1's function,
with the ``MODE`` register and round toward zero per tile (section "Rounding mode"), in a smaller
die with right-sized A banks. Its design file ``designs/comal_mxu_b0.json`` lists A1's patched
copy of the sources with the defines ``COMAL_LOW_POWER`` and ``COMAL_A_BANK_128``, and it is
synthesized at 909 ps into its own folder. No released level sets ``COMAL_A_BANK_128``, so their
netlists do not change, and A1's patch, which does not touch the feeder, still applies.

A banks
~~~~~~~

At five columns a segment holds at most 128 k-steps, because a B bank takes two words for each
step (section "Banks and segments"). An A bank takes one word for each step, so the upper half of
a 256x64 A bank is never addressed. Under ``COMAL_A_BANK_128`` the feeder's A banks are
``comal_sram_sp128x64``, a wrapper with the ports of ``comal_sram_sp256x64`` around the kit's
single-port ``fakeram7_128x64`` (16.72 x 21.6 um). The wrapper passes address bits 6 to 0 to the
macro, gates the macro's clock pin with the low-power level's clock gate, and holds its chip
enable low while ``scan_mode`` is high. An assertion fails if address bit 7 is set in a cycle in
which the bank is enabled, and elaboration stops where a segment holds 256 steps (four columns or
fewer), which would need all 256 words. The feeder's address bit 7 is then constant and loads
nothing, so synthesis removes its register. The 128x64 has the same timing arcs and the same
energy per clock edge as the 256x64 in the kit's views.

Constraints
~~~~~~~~~~~

B0 has its own constraints in both modes, ``sdc/comal_mxu_b0_func.sdc`` and
``sdc/comal_mxu_b0_shift.sdc``, with ``sdc/comal_mxu_b0.sdc`` for synthesis and layout. They are
the speed grade's functional constraints and the shared shift constraints, with
``fakeram7_128x64`` added to the SRAMs whose typical-only views take the derate of 0.90 and 1.10.
The files that the released levels read stay as they are.

Outline
~~~~~~~

The outline is derived as the dense level's was. B0's synthesis at 909 ps gives 6,295.6 um2 of
standard cells, without the spare cells, which are placed after the floorplan. The macros take
3,250.4 um2 by their footprints: two 256x64 B banks (1,404.5 um2), two 128x64 A banks
(722.3 um2) and four 128x64 register files (1,123.6 um2). At 65% the core is
9,546.0 / 0.65 = 14,686 um2. With the 2.16 um margin, (1.5 H - 4.32) x (H - 4.32) = 14,686 gives
a core of 149.526 x 98.280 um, which is 2,769 sites by 364 rows, and a die of
153.846 x 102.600 um (15,784.6 um2), against the dense level's 16,975 um2.

Floorplan
~~~~~~~~~

The B banks stand at the north end of both feeder columns as before. The 128x64 A banks put their
138 signal pins 0.144 um apart over 19.9 um, twice as close as the 256x64's, so they do not face
each other across the 12 um channel. The outer A bank stands at the south end of its column with
its pins east, and the inner A bank stands right below the inner B bank, two halos away, with its
pins west. The two A banks share no height (9.0 um apart), so each pin edge faces free rows: the
channel and the inner column's south end for the outer bank, the channel and the outer column's
middle for the inner bank. The fill port's pins stand in that middle, in front of the inner A
bank's pins, and the fill registers and the hold buffers of both A banks take those rows.

::

                                north: scan pins
          +-----+----+-----+-------------------------+----------------+
          | B0  |    | B1  |  B injection            | SRAM      SRAM |
          |     | ch |     |                         |   RMW unit 0   |
          |     |    +-----+  PE array, 8 rows x 5   +----------------+  east:
    west: |     |    | A1  |  columns, each row in   |  drain and     |  result
    fill  +-----+    |     |  its own band           |  result regs   |  port
    port   fill      +-----+                         +----------------+
           registers        A injection              |   RMW unit 1   |
          +-----+  sequencer,                        | SRAM      SRAM |
          | A0  |  AHB slave                         |                |
          +-----+------------------------------------+----------------+
            south: AHB pins, clk, hclk, resets

The east pairs keep their corners and orientations. Every pin keeps its edge and its order along
the edge from the dense level's view, which chip integration already uses. The fill pins keep
their spacing, and the result, scan and south pins are drawn closer in order where the shorter
spans between the macros require it:

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - Edge
     - Pins
     - Span in B0
     - Spacing against the dense level
   * - West (fill)
     - 130
     - 35.148 to 47.056 um
     - unchanged
   * - East (result)
     - 130
     - 38.988 to 63.568 um
     - 0.856
   * - North (scan)
     - 34
     - 51.276 to 118.668 um
     - 0.940
   * - South (AHB, clocks, resets)
     - 90
     - 51.276 to 118.668 um
     - 0.908

The array has 69.8 um of width between the west band's halo and the east pairs' halos, against
about 75 um on the dense level. PE fences sized as the PE cells' share of the free area would be
71.6 um wide, so they do not fit. Instead the PE fences and one fence for the east units (both sum
units and the drain) share the width between the west band and the east core edge, so that the PE
cells and the east units stand at one density. The PE fences are 64.3 um wide and the PE cells
fill 78.5% of them, against 74% on the dense level, and the east units take 1,298 um2 of the
1,653 um2 free in the east band, also 78.5%. The fences hold only for global placement.

Without the east fence, global placement met its density in the smaller east band by moving the
sum units' row buffers and pointers into the free rows of the west band, 90 um from their SRAMs,
and their wires crossed the array and overflowed global routing over the south-west sum bank.
Global placement is also routability-driven, since at 78.5% two gcells on the core clock's trunk
in row 4 were one track over at global routing without it.

The power grid keeps the speed grade's layers and straps. Its eight M9 pairs span the 149.53 um
core at a pitch of 20.5 um from 1.8 um inside the west core edge.

The spare cells follow A0's plan on B0's floorplan: a grid of 6 by 4 clusters 24.9 um by 24.6 um
apart, and the same ten control clusters at the centroids of their registers, 34 clusters of 442
gates, 64 flops and 75 tie cells.

Hold
~~~~

Global routing repairs hold to the 6 ps goal and no further. On the first routed layout of B0,
of the 6,421 register endpoints within 20 ps of hold at global routing, 99% lost at most 2.7 ps
once the wires were extracted as sign-off extracts them. The 192 fill-word registers behind the
fill port lost 8.1 ps at the median, because the port budgets are read again against the extracted
tree. The ECO stage repairs what extraction takes below the goal, with A0's floor of 6.5 ps and
aim of 7 ps. Both repairs place more hold buffers than the paths need, so the ECO stage then takes
out every hold buffer whose worst path keeps the floor without it, and puts back only the removed
buffers whose loads lie on a path that the removal left under the floor, each at its place. At
most 10% of the hold buffers may stand on paths that keep 6 ps of hold without any hold buffer at
the final extraction (``scripts/hold_buffers.tcl`` with ``HOLD_MARGIN=6``).

Metal-only revision B1
----------------------

``comal_mxu_b1`` is a metal-only revision of B0 that adds the two directed roundings, down
(toward minus infinity) and up (toward plus infinity), beside B0's rounding to nearest and toward
zero. It is made from B0's final routed database with 60 of B0's spares and new wiring on M2 to
M5 alone. The production die's software runtime maps the host's IEEE 754 rounding direction onto
the conversion to FP32, and so needs all four. Its RTL is B0's sources with the patch
``eco/comal_mxu_b1.patch``, which make applies to a copy of A1's patched sources in
``build/comal_mxu_b1/source`` that ``designs/comal_mxu_b1.json`` lists. The patch changes none of
B0's sources or those of the earlier levels.

Directed rounding
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x01C
     - ``DIRECTED``
     - RW
     - Bit 0 ``ENABLE``, bit 1 ``UP``. With ``ENABLE`` at 1 a tile rounds down, or up if ``UP``
       is 1, whatever ``MODE.ROUND`` holds. Cleared by a fabric reset, kept by a core reset.

The direction has a register of its own rather than a bit of ``MODE``, because ``MODE``'s reserved
bits ignore writes on A1 and B0 and software written for them may write any value there. With
``ENABLE`` at 0, B1 rounds as B0 does. ``ID``, ``DESC``, ``STATUS``, ``DONE``, the chunk sums, the
NaN handling and every port timing are B0's.

Every ``DESC`` write takes a two-bit code into its queue entry: bit 0 (``queue_round``) is ``UP``
while ``ENABLE`` is set and ``ROUND`` otherwise, and bit 1 (``queue_directed``) is ``ENABLE``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Code
     - Rounding
     - The converter adds one to the magnitude's LSB when
   * - 0
     - to nearest, ties to even
     - the guard bit is set and the sticky bit or the LSB is set
   * - 1
     - toward zero
     - never
   * - 2
     - down
     - the guard or the sticky bit is set and the sum is negative
   * - 3
     - up
     - the guard or the sticky bit is set and the sum is positive

The second bit travels with the tile as the first does: the sequencer's captured head
(``head_directed``), its bank pairs (``pair_directed``), which only a tile's first segment sets,
each result slot's flag (``slot_directed``), and the drain's ``directed`` register, loaded beside
``toward_zero`` when the drain starts a slot. ``comal_fixed_to_fp32`` rounds the magnitude of the
96-bit sum, so a directed code adds one where any discarded bit (``normal_guard`` or
``normal_sticky``) is set and the sign (``normal_negative``) points the way of the code. Bit 0 of
the code, which the drain holds in ``toward_zero``, gives that way. The ``DIRECTED`` field of a queue entry crosses into clk under the Gray write
pointer, like the rest of the descriptor. A fabric reset clears ``DIRECTED`` with ``MODE`` and
empties the queue, and a tile that the core has already taken completes with the code that it was
queued with. A core reset discards tiles of every code and leaves both registers alone.

The bound holds against the tile sum, the exact 96-bit sum of the chunk sums (interface, "Tile
sums"). For every output whose flag is clear, the result rounded down is at most the tile sum,
the result rounded up is at least it, and the two are equal or adjacent FP32 values. The
increment never gives -0 or infinity, since a non-zero sum keeps a non-zero magnitude and a tile
sum stays below 2^44. The chunk sums lie outside the bound: they round to nearest at 10
significant bits, flush below 2^-30 and saturate in the PEs in every code, so the directed codes
do not bound the exact sum of the products. One chunk holding 1 x 1 and 2^-6 x 2^-5 sums to 1.0,
which every code sends as 0x3F800000 although the products sum to 1 + 2^-11, and a lone product
of 2^-32 is sent as 0x00000000. Directed chunk sums would change the 40 PE adders, which are
base layers.

The reference model rounds in all four codes (``ROUND_DOWN`` = 2, ``ROUND_UP`` = 3), and its
tests check the directed codes against floor and ceiling division of the tile sum. The rounding
bench on B1 reads ``tests/rounding/directed.hex``, which ``model/make_cases.py`` writes with the
results in all four codes and the tile sum of every output, and runs A1's six runs with
``rounding.hex`` beside these. In A1's registers run the address 0x01C, which it writes as a
neighbour of ``MODE``, must read back as ``DIRECTED`` on B1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - Directed
     - The guard-bit tiles of every format pair, tiles whose only discarded bit lies far below
       the guard bit (both signs, and one step below a carry into the next exponent), the chunk
       rounding example above, zero sums, and NaN tiles, each in all four codes back to back,
       once in rising and once in falling order. Each tile's ``MODE`` and ``DIRECTED`` are
       written with random reserved bits right before its ``DESC`` write.
   * - Directed mixed
     - Random tiles with fill gaps and result back-pressure, every ordered pair of codes on
       consecutive tiles, then random codes. ``DIRECTED`` and ``MODE`` written twice between
       two ``DESC`` writes and read back while tiles run.
   * - Directed clear
     - Random values in ``MODE`` with ``DIRECTED`` never written, then with ``ENABLE`` at 0 and
       ``UP`` or reserved bits set, and again after a pair of directed tiles: every tile must
       give B0's result.
   * - Directed registers
     - ``DIRECTED`` read back with random values, its reserved bits, a read right behind a
       write, transfers that are not words, ``MODE`` and ``DIRECTED`` kept apart, the
       addresses beside 0x01C, and four tiles whose codes follow the values read back.
   * - Directed core reset
     - A core reset with a tile rounding up in flight and one queued, then tiles that take
       ``DIRECTED`` as it stood. A core reset while results rounded up wait, then tiles of every
       code in both slots.
   * - Directed fabric reset
     - A fabric reset with a tile rounding up taken and one queued, which falls in the data
       phase of a ``DIRECTED`` write. ``DIRECTED`` is read in the first cycle after it, the
       taken tile completes rounding up, and the next tile rounds to nearest even. A one-cycle
       fabric reset while a tile rounding up runs.

On every output of a directed tile, the bench checks the result against the tile sum from the
case file: a result rounded down must be at most the sum with the next FP32 value above it
beyond the sum, and one rounded up the mirror of that. When a case has run in both directions,
the two results must be equal on an exact sum and adjacent otherwise. Both values are scaled by
2^150, which makes them integers, so the comparison is exact.

Timing plan
-----------

A stage of logic is sized from the period as follows, at SS with scan flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period of clk
     - 1,111
   * - Setup uncertainty
     - 33
   * - OCV (5% on the launch and capture clock paths)
     - about 65
   * - Scan flop clock-to-output and setup (SDFHx1 at SS)
     - about 105
   * - Logic in a stage within one clock group
     - about 900
   * - Logic in an RTL stage, which may run between two gated groups
     - 850
   * - Logic in a stage that ends at SRAM pins
     - 600

A path between two gated groups also sees the difference in insertion delay between their
subtrees, so every RTL stage is sized to 850 ps, which leaves about 50 ps for it. A stage that
ends at an SRAM input also pays the SRAM's setup and the hold buffers on its inputs, about 250
ps more, so it is sized to 600 ps, and addresses and write data are registered right before the
pins. The SRAMs have one typical timing view, so they carry a 10% derate. Their 218 ps read
becomes about 240 ps with the derate, and every figure on a path through an SRAM is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Plan
   * - SRAM read to 96-bit add
     - The read data are registered beside the SRAM pins, and the add has its own stage. If
       placed timing calls for it, the add is split into two 48-bit halves over two stages,
       and the upper half and the carry travel with their own address.
   * - FP16 chunk loop
     - Two stages, align and add, then normalize, round, saturate and flush. The chunk-start
       select and the hold sit in the first stage.
   * - Gate enables
     - Computed one cycle early by the sequencer and registered beside each gate, with the raw
       ``rst_n`` ORed in at the gate.
   * - Row drains into the RMW units
     - One arbiter per unit, with a two-entry buffer per row. ``sum_ready`` comes from a
       register.
   * - Result port
     - A skid buffer, so ``res_ready`` drives only register enables, and the valid and data
       leave from registers beside the pins.
   * - Fill port
     - ``fill_data`` and ``fill_valid`` go straight into registers beside the pins, and
       ``fill_ready`` leaves from a register.

The only timing exceptions are the bounds on the clock crossings in ``func``, and their
reasons are written beside them in the constraints. The ``shift`` constraints have none.
Synthesis and layout leave both scan controls free, to time the shift paths at the functional
periods, and for that reason also cut the path from ``scan_en`` to the hclk registers. Setup
and hold are checked in both modes at the slow and fast corners, with extracted parasitics, 5%
OCV, 33 ps of setup and 8 ps of hold uncertainty. LVT is the default for every cell and for
the clock tree, and SLVT is used only by repair, for at most 35% of cells.

Port budgets
~~~~~~~~~~~~

A port budget is the part of the period that the chip may use outside the block, and the block
keeps the rest. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - Outside the block
     - Reason
   * - ``fill_valid``, ``fill_data``
     - clk
     - 400 ps in
     - The NoC router sits beside the block.
   * - ``res_valid``, ``res_data``
     - clk
     - 445 ps out
     - Given by the chip for the result port.
   * - ``res_ready``, ``fill_ready``
     - clk
     - 400 ps in, 445 ps out
     - Each takes the budget of its direction on the other port.
   * - AHB-Lite ports and ``hresetn``
     - hclk
     - 1,000 ps each way
     - Half the 2,000 ps period on each side.
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - clk, and hclk for chain 15
     - 555 ps each way
     - Half the clk period, for ports without a budget of their own.
   * - Every port in ``shift``
     - clk or hclk
     - 4 ns each way
     - 40% of the 10 ns shift period.

A budget refers to the clock edge at the register nearest the mean arrival of its clock, not to
the edge at the clock pin, so the block's insertion delay is not taken from it. At 400 ps in,
an input keeps 1,111 - 400 - 33 = 678 ps for its port buffer, its hold buffers and the setup of
its first register. At 445 ps out, an output keeps 633 ps from its register to the pin, and
``fill_ready``, ``res_valid`` and ``res_data`` leave from registers beside their pins. Inputs
are driven by BUFx4_ASAP7_75t_L and outputs drive 5 fF.

Power plan
----------

The two power ratios are measured on the final netlist at the typical corner, with the
activity of three testbench runs. The sustained run gives full load, the half-load run sends
back-to-back tiles with M = 4 and K = 1024, and the idle run keeps the clock running with no
tile queued. Idle must be at most 12% and half load at most 60% of full-load standard-cell
power. SRAM power is outside both ratios. The ratios are first estimated from the first placed
netlist and then measured at every layout. The power check on the layout of commit 9ebb427
measured 25.61 mW of standard-cell power at full load, 4.46% of it at idle and 55.74% at half
load.

Verification plan
-----------------

The reference model (``model/comal_model.py``) computes every output bit for bit: FP8
decoding, exact products, FP16 chunk sums in k order with rounding, flush and saturation, the
exact 96-bit sum and the rounding to FP32. It has its own directed tests, among them products
below 2^-30 added to sums near 2^-30.

The top-level testbench is self-checking and is written from this specification and the
interface, not from the RTL. It compares every result beat with the model and checks the
register responses. Its runs also go on the synthesized and routed netlists, once from an
all-ones start. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - Sustained
     - Eight back-to-back tiles with M = 8 and K = 1024, ``fill_valid`` and ``res_ready``
       held at 1. Prints ``FIGURE mac_efficiency_pct``, fails below 95, and gives the
       full-load activity. It ends in idle, and a tile follows the idle time.
   * - Half load
     - Back-to-back tiles with M = 4 and K = 1024. Gives the half-load activity.
   * - Idle
     - Clock running, no tile queued. Gives the idle activity.
   * - Formats
     - Every format pair with subnormals, NaN, infinity and saturation, and back-to-back tiles
       that change both formats and M at every tile. Directed E5M2 products below 2^-30
       added to sums near 2^-30.
   * - Carry
     - Chunk sums that carry and borrow across bit 48 on neighbouring outputs.
   * - Short tiles
     - Back-to-back tiles with K = 32, in which every chunk is both first and last.
   * - Packing
     - Back-to-back short tiles of mixed M, many of them odd, so that a tile's last beat has
       two zero lanes. Once with ``fill_valid`` and ``res_ready`` held at 1, and once with
       back-pressure on the result port.
   * - Random
     - Random M, K and formats, gaps in the fill beats and back-pressure on the result port,
       with two seeds.
   * - Core reset
     - Core resets alone in mid-traffic, one cycle and long, with descriptors queued and with
       result beats waiting. One of them during an M = 4 tile. ``DESC`` writes inside the
       handshake, ``STATUS`` polled through it, and a fill beat offered in the first clk
       cycle after ``rst_n`` rises. One reset in the second segment of a tile, followed by a
       lone tile that must complete.
   * - Fabric reset
     - Fabric resets alone in mid-traffic, one cycle and long, with a tile in flight and while
       the sequencer takes a tile. A ``DESC`` write in the first hclk cycle after ``hresetn``
       rises, read back.
   * - Registers
     - Every ERROR case, the wait state of ``DESC`` writes, and ``STATUS`` polled while tiles
       start and end. Four one-segment tiles filled while ``scan_mode`` is 1, which return the
       results of the tile that last filled their bank pair.

All runs together take under 40 seconds. The RTL carries assertions for the hazards that a
run may not reach: no load into a full shadow register, busy raised five clk cycles before the
read pointer advances and held five cycles after the count moves, the ``DONE`` count cleared
only while the acknowledge is seen, and no bank pair filled and read at once.

Sign-off runs the sign-off command as configured in signoff/, with the limits that stand
there. It checks the testbench on the RTL and the netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes, port budgets, electrical rules,
placement and routing, antennas, the power grid, static IR drop, DRC and LVS. The project's
own scripts cover the rest: a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the clock skew after clock tree
synthesis, the two power ratios, and a check of the placed design against the floorplan and
scan targets (utilization, halos, pin edges, macro orientation, chains and routing layers).
The block is flat, so there is no timing across levels to check. Run results are recorded in
runs/.
