Comal-MXU microarchitecture
===========================

This page gives the units of the block and the signals between them. The top module
``comal_mxu`` instantiates every unit and clock gate, and ``comal_pkg`` holds the sizes
(ROWS = 8, COLS = 5, OUTS = 10 outputs per row). All clk-domain units use the synchronous
active-low ``core_reset_n``, which is ``rst_n`` registered twice in the sequencer. Cycle
numbers below count rising edges of ``clk``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_regs``
     - ``comal_regs``
     - hclk
     - AHB-Lite slave, registers, the four descriptor entries and the write side of the queue
   * - ``u_seq``
     - ``comal_seq``
     - clk, never gated
     - Reset pipeline, read side of the queue, segment and slot control, clock-gate enables
   * - ``u_feed``
     - ``comal_feed``
     - fill and compute groups, SRAMs on clk
     - Fill port, four ``comal_sram_sp256x64``, bank read-out, A and B skew registers
   * - ``u_array``
     - ``comal_array``
     - one group per row
     - 8 x 5 ``comal_pe``, row drain chains
   * - ``g_rmw[u].u_rmw``
     - ``comal_rmw``
     - own group, SRAMs on clk
     - Row buffers and arbiter, FP16 to 96-bit conversion, two ``comal_sram_1r1w128x64``,
       96-bit adder, row completion counters
   * - ``u_drain``
     - ``comal_drain``
     - own group
     - Slot read-out, FP32 rounding, result skid buffer
   * - ``g_gate[i].u_gate``
     - ``comal_clock_gate``
     - clk
     - Integrated clock gate with a test enable

Feeder banks
------------

A k-step of B is ten bytes, more than one 64-bit word, so the fill port carries a step in two
beats and takes one beat a cycle. The first beat writes A[.][k] into the A fill bank at address
k and B[k][0..7] into the B fill bank at address 2k. The second writes B[k][8..9] into the B
fill bank at address 2k + 1. A segment therefore holds up to 128 k-steps, and a tile with
K = 1024 has eight segments. The compute side reads one A word and two B words for each step,
so the B compute bank is read in every cycle of a segment. The fill of the next segment takes
as long as the compute of the current one. At each swap the fill port pauses for about two
cycles while the bank pair changes role, which costs under 1% of the sustained rate.

Operands into the array
-----------------------

The feeder drives one A lane per row and one B lane per column, all from registers. A k-step
occupies two cycles, phase 0 and phase 1. If the step is injected at cycle t0, the A lane of
row r carries it in cycles t0 + r and t0 + r + 1, and the B lane of column c carries it in
cycles t0 + c (byte B[k][2c], phase 0) and t0 + c + 1 (byte B[k][2c+1], phase 1). PE (r, c)
registers its A from the west and its B from the north, passes both on, and so works on
step k in cycles t0 + r + c + 1 and t0 + r + c + 2.

.. list-table:: A lane of row r (moves east with the data)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``a_data[r][7:0]``
     - A[r][k]
   * - ``a_valid[r]``
     - The step is a real step of a tile and r < M. When 0, the PE holds its multiplier inputs
       and its sums, and every other A-lane bit is don't-care.
   * - ``a_format[r]``
     - Format of A for this tile
   * - ``a_chunk_first[r]``
     - k is the first step of a chunk (k mod 32 = 0), so the chunk sum restarts from this product
   * - ``a_chunk_last[r]``
     - k is the last step of a chunk (k mod 32 = 31), after which the sum moves to the shadow register
   * - ``a_slot[r]``
     - Tile slot (0 or 1) of the tile
   * - ``a_tile_first[r]``
     - The chunk is the first of its tile
   * - ``a_tile_last[r]``
     - The chunk is the last of its tile

.. list-table:: B lane of column c (moves south with the data)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``b_data[c][7:0]``
     - B[k][2c] in phase 0, B[k][2c+1] in phase 1
   * - ``b_phase[c]``
     - 0 or 1, selects the PE's output 2c or 2c+1
   * - ``b_format[c]``
     - Format of B for this tile

All bits of a lane hold their values for both cycles of a step, except ``b_data`` and
``b_phase``. A lane of a row at or above M shows ``a_valid`` = 0 and otherwise holds its
register contents.

Processing element
------------------

PE (r, c) owns outputs (r, 2c) and (r, 2c+1). It multiplies exactly, then adds in a two-stage
FP16 adder. Stage 1 aligns and adds, and stage 2 normalizes, rounds, saturates and flushes. The
two outputs alternate in the adder, so each output's running sum closes a two-cycle loop
through the stage registers. Stage 1 takes 0 in place of the running sum when
``a_chunk_first`` is set, and passes the running sum unchanged when ``a_valid`` is 0. Each
output keeps a sticky NaN flag for the chunk, set by a NaN or infinity operand.

When the last product of a chunk leaves stage 2, the output's sum, flag and tags
(slot, tile first, tile last) and its column index j = 2c + phase are loaded into the output's
shadow register.

Row drain chain
---------------

The ten shadow registers of a row, in order j = 0 to 9, form a shift chain towards the east
edge. Shadow j moves its entry into shadow j + 1 when shadow j + 1 was empty at the start of
the cycle and is not loading its own sum in this cycle. Shadow 9 moves into the row's output
when ``sum_ready[r]`` is 1. Each move depends only on neighbouring registers, so no signal is
broadcast along the row. A load into a full shadow register cannot happen, because a row
drains its ten sums in well under the 64 cycles between chunk ends, and an assertion checks
it.

.. list-table:: Row output r of the array
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``sum_valid[r]`` / ``sum_ready[r]``
     - Transfer of one chunk sum when both are 1. ``sum_ready`` comes from a register of the
       receiving unit and does not depend on ``sum_valid``.
   * - ``sum_value[r][15:0]``
     - Chunk sum: bit 15 sign, bits 14:9 exponent (bias 31, 0 means zero), bits 8:0 fraction
   * - ``sum_nan[r]``
     - A NaN or infinity reached this output during the chunk
   * - ``sum_column[r][3:0]``
     - Output column j
   * - ``sum_slot[r]``, ``sum_tile_first[r]``, ``sum_tile_last[r]``
     - Tags that travelled with the chunk
   * - ``row_busy[r]``
     - Any register of row r holds a valid step, a sum in the adder or a shadow entry

Read-modify-write units
-----------------------

Unit u takes rows 4u to 4u+3. Each row has a two-entry buffer, and a round-robin arbiter
takes one chunk sum a cycle. The sum of output (slot, row, column) lives at address
{slot, row[1:0], column[3:0]} of both SRAMs. Bits 63:0 of the 96-bit sum are in the first
SRAM, and bits 95:64 and the NaN flag (bit 32) in the second. A sum tagged tile first writes the
converted chunk sum and its flag without a read. Any other sum reads the stored sum, adds the
converted chunk sum, ORs the flags and writes back. Read addresses, write addresses and write
data come straight from registers, and the read data are registered beside the SRAM pins.

Each unit counts, for each slot and row, the sums tagged tile last that it has written. Row
(slot, row) is complete when that count reaches 10. ``row_complete[u][4*slot + row]`` shows it
until the drain releases the slot, which clears the slot's counts.

Drain reads share the read port. ``drain_read_request[u]`` and ``drain_read_address[u]``
come from drain registers and hold until ``drain_read_grant[u]``, which the unit gives in a
cycle in which its own pipeline does not read. The unit returns the stored sum and flag with
``drain_read_valid[u]`` a fixed number of cycles after the grant. The drain reads only slots
whose rows are complete and the units never write a slot that is being read, so reads and
updates of one address never meet.

``busy`` is 1 while any buffer, pipeline stage or SRAM enable register of the unit holds
state.

FP32 drain
----------

The sequencer shows each slot in use with ``slot_active[s]`` and its row count
``slot_rows[s]``. Tiles use slots 0, 1, 0, 1 in order. The drain serves the slots in that
order. When every row below ``slot_rows`` of the current slot is complete, it reads the slot's
outputs in row-major order, rounds each to FP32 and sends them four to a beat through a skid
buffer, so that ``res_ready`` drives only register enables. After the last beat of the slot is
taken it pulses ``slot_release`` for one cycle with ``release_slot``. The sequencer then frees
the slot and counts the tile, and the units clear the slot's completion counts.

``busy`` is 1 while the drain reads a slot, converts values or holds a beat. ``wake`` is 1 when
the current slot is active and complete, so that reading can start. ``wants_rmw[u]`` is 1
while the drain still has to read from unit u or its release has to reach the unit.

Clock groups
------------

Thirteen groups have their own gate: one per PE row, one per RMW unit, the feeder's fill side
and compute side, and the drain. The sequencer computes every enable one cycle ahead and the
enable register beside the gate holds it. While ``rst_n`` or either stage of its pipeline is
0, every enable is forced to 1, so every gated register sees the reset, and ``~rst_n`` is ORed
into every enable at the gate (``gate_open``), so the gates also open at the first edge that
samples ``rst_n`` low, whatever the enable registers powered up to. In functional
operation the enables are:

.. list-table::
   :header-rows: 1

   * - Group
     - On while
   * - Row r
     - ``row_busy[r]``, or the feeder will present a valid step to row r within two cycles
       (``row_wake[r]``)
   * - RMW unit u
     - its ``busy``, any of its rows' enables, or the drain's ``wants_rmw[u]``
   * - Fill side
     - a descriptor is waiting to be filled and a fill bank has room, or ``fill_busy``
   * - Compute side
     - a segment is being read out, or a skew register still holds a valid step
       (``compute_busy``)
   * - Drain
     - its ``busy`` or ``wake``

The SRAM clock pins are not gated. Chip enables keep idle SRAMs quiet, and ``scan_mode``
holds every chip enable low.

Gates of the low-power level
----------------------------

The low-power level (``comal_mxu_lp``) is built from the same RTL with ``COMAL_LOW_POWER``
defined. It adds 110 gates to the thirteen above and changes no function. Every added gate is
a ``comal_clock_gate`` with ``scan_en`` on its test input.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clock in
     - Enable
     - Drives
   * - ``u_clock_gate`` in each 256x64 wrapper
     - 4
     - ``clk``
     - the chip enable, ``enable & ~scan_mode``
     - the macro's ``clk``
   * - ``u_read_clock_gate`` and ``u_write_clock_gate`` in each 128x64 wrapper
     - 8
     - ``clk``
     - the port's enable, ``read_enable & ~scan_mode`` or ``write_enable & ~scan_mode``
     - ``rclk`` or ``wclk``
   * - ``u_even_gate`` and ``u_odd_gate`` in each PE
     - 80
     - the row's clock
     - ``even_load | move_in | ~rst_n``, ``odd_load | move_across | ~rst_n``
     - the 24 flops of that shadow register and its tags
   * - ``g_row[r].g_entry[i].u_entry_gate`` in each RMW unit
     - 16
     - the unit's clock
     - a push into that entry, or ``~rst_n``
     - the 24 flops of the entry
   * - ``u_count_gate`` in each RMW unit
     - 2
     - the unit's clock
     - any completion count written or cleared, or ``~rst_n``
     - the unit's 32 count flops

Each SRAM enable, address and data pin is driven straight from a register, and the enable net
that the macro samples also feeds its gate. The latch in the gate therefore passes exactly the
edges on which the macro would have sampled its enable high, and the macro sees the same
operations as without the gate. A read port that is not clocked keeps its output, as it does
with its enable low.

A bank gate opens on the cycle that its bank loads, so the bank's registers load without a hold
multiplexer. The ``~rst_n`` term keeps every gate open during a core reset. The completion
counts need it, because a core reset in mid-tile must clear them when nothing writes them,
and so must the first reset after power-up (DR-15). The shadow registers and the entries have
no reset of their own and take whatever their inputs hold while the gate is open.
