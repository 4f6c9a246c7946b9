Comal-MXU interface
===================

Comal-MXU computes C = A x B for FP8 tiles and returns each element of C as an FP32 value.
You queue a tile descriptor over AHB-Lite, stream the tile's operands into the fill port,
and collect the results from the result port. This page gives everything that is visible at
the ports and registers. The numbers that a testbench needs are given once, here or in the
arithmetic section of the specification.

Ports
-----

Every port is synchronous to the clock named in the table. Both clocks are asynchronous to
each other. A transfer on a valid/ready port happens on a rising ``clk`` edge at which both
valid and ready are 1.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Width
     - Clock
     - Function
   * - ``clk``
     - 1
     - \-
     - Core clock, 900 MHz.
   * - ``rst_n``
     - 1
     - clk
     - Core reset, active low, synchronous. It must be released synchronously to ``clk``.
   * - ``fill_valid``
     - 1
     - clk
     - A fill beat is offered.
   * - ``fill_ready``
     - 1
     - clk
     - The block takes the offered beat. Driven from a register.
   * - ``fill_data``
     - 128
     - clk
     - Half a k-step of operands. The first beat of step k holds A[r][k] in byte r of bits
       63:0 (bits 8r+7:8r) and B[k][j] for j = 0 to 7 in byte j of bits 127:64
       (bits 64+8j+7:64+8j). The second beat holds B[k][8] and B[k][9] in bits 71:64 and
       79:72, and its other bits are ignored.
   * - ``res_valid``
     - 1
     - clk
     - A result beat is offered. Driven from a register.
   * - ``res_ready``
     - 1
     - clk
     - The receiver takes the beat.
   * - ``res_data``
     - 128
     - clk
     - Four FP32 results. Lane i occupies bits 32i+31:32i. Driven from registers.
   * - ``hclk``
     - 1
     - \-
     - Fabric clock, 500 MHz.
   * - ``hresetn``
     - 1
     - hclk
     - Fabric reset, active low, synchronous. It must be released synchronously to ``hclk``.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - \-
     - hclk
     - AHB-Lite slave inputs.
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - \-
     - hclk
     - AHB-Lite slave outputs.
   * - ``scan_en``
     - 1
     - \-
     - Scan shift enable. Hold at 0 in functional operation.
   * - ``scan_mode``
     - 1
     - \-
     - Scan test mode. Hold at 0 in functional operation. While it is 1 every SRAM is disabled, so fill
       beats that the block takes in that time are not stored, and each segment of such a tile
       computes on the operands that its bank pair last stored.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16
     - \-
     - Scan chain inputs and outputs. Chain 15 is clocked by ``hclk``, chains 0 to 14 by ``clk``.

Tiles
-----

A tile is described by its row count M (1 to 8), its depth K (a multiple of 32 from 32 to
65,536), the A format and the B format. The column count N is fixed at 10, two outputs for
each of the 5 columns of processing elements. Format 0 is OCP E4M3 and format 1 is OCP E5M2.

For each tile you write one descriptor to ``DESC``, then send 2K fill beats, two for each k
from 0 to K-1 in order. The two beats of step k carry A[r][k] for every row r and B[k][j] for
every column j, as the port table shows. Bytes for rows at or above M are ignored. The fill port takes beats only for a tile whose
descriptor is queued, and only in descriptor order, so you can send the beats of several
queued tiles back to back. ``fill_valid`` may rise before its tile's descriptor is queued, and
may fall again without a transfer. A descriptor can be written while the previous tile's beats
are still being sent.

The results of a tile are sent as ceil(M x N / 4) beats, in row-major order and four to a
beat. Value v = N r + j, which is C[r][j], is sent in lane v mod 4 of beat floor(v / 4). The
unused lanes of the last beat are 0, so no beat holds values of two tiles. With M = 1, for
example, the tile takes three beats and lanes 2 and 3 of the third are 0. Tiles are completed
in descriptor order. ``res_valid`` and ``res_data`` stay stable while ``res_ready`` is 0.

Fill acceptance
~~~~~~~~~~~~~~~

The block takes a tile's fill beats in segments of 256 beats (128 k-steps), which is what one
bank pair holds. A tile with K = 1024 is eight segments, and the last segment of a tile whose
K is not a multiple of 128 is shorter. While one segment is computed the next is filled, at
one beat a clk cycle, which is the rate at which the block uses them.

Back-to-back tiles whose K is a multiple of 128 give ``fill_ready`` a fixed pattern, as long as
``fill_valid`` and ``res_ready`` are held at 1 and each descriptor is queued before the
previous tile's last segment begins:

* ``fill_ready`` is 1 in every cycle of a segment, so its 256 beats are taken in 256
  consecutive cycles.
* After the edge that takes the last beat of a segment, ``fill_ready`` is 0 for two cycles,
  and the first beat of the next segment is taken in the third. A segment therefore takes
  258 cycles.
* A tile boundary is a bank swap like any other. The last segment of one tile and the first
  segment of the next are separated by the same two cycles.

You can rely on this as a bound. In that steady state ``fill_ready`` never falls inside a
segment, and never stays 0 for more than two cycles at a bank swap. Back-pressure on the
result port, a late descriptor and short tiles (K = 32, for example) can hold ``fill_ready`` at 0 for longer, because the next segment then waits for
a free bank pair or tile slot.

With ``fill_valid`` and ``res_ready`` held at 1, back-to-back tiles with M = 8 and K = 1024
keep the array busy at least 95% of the time.

Registers
---------

The register file is an AHB-Lite slave. Every
register is 32 bits wide and is addressed by ``haddr[11:2]``. Only word transfers
(``hsize`` = 2) are decoded. Reserved bits read as 0 and ignore writes. An address that is
not listed reads as 0 and ignores writes, with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - Bits 31:16 are 0x434D, bits 15:8 the revision (0x01) and bits 7:0 the column count of
       PEs (5).
   * - 0x004
     - ``DESC``
     - WO
     - A write queues a tile descriptor. Bits 3:0 hold M, bits 27:16 hold K / 32, bit 28 the A
       format and bit 29 the B format. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - Bits 2:0 ``LEVEL``, the number of queued descriptors (0 to 4). Bit 4 ``BUSY``. Bit 5
       ``FLUSHING``, a reset handshake is in progress. Bit 8 ``DROPPED``, sticky, cleared by
       writing 1 to it.
   * - 0x00C
     - ``DONE``
     - RO
     - Bits 15:0 count completed tiles, modulo 65,536.
   * - 0x018
     - ``MODE``
     - RW
     - Levels ``comal_mxu_a1``, ``comal_mxu_b0`` and ``comal_mxu_b1`` only. Bit 0 ``ROUND``
       selects the rounding of the FP32 results of the tiles queued after it is written: 0 to
       nearest with ties to even, 1 toward zero. ``hresetn`` clears it to 0. On the other levels
       0x018 is not listed.
   * - 0x01C
     - ``DIRECTED``
     - RW
     - Level ``comal_mxu_b1`` only. Bit 0 ``ENABLE`` selects a directed rounding for the tiles
       queued after it is written, in place of ``ROUND``. Bit 1 ``UP`` selects its direction: 0
       down (toward minus infinity), 1 up (toward plus infinity). ``hresetn`` clears both bits to
       0. On the other levels 0x01C is not listed.

Responses
~~~~~~~~~

A transfer gets the two-cycle AHB ERROR response, and has no other effect, when:

* its ``hsize`` is not 2;
* it writes ``DESC`` while ``LEVEL`` is 4 (queue full);
* it writes ``DESC`` while ``FLUSHING`` is 1;
* it writes ``DESC`` with M outside 1 to 8, or K / 32 outside 1 to 2,048.

Every other transfer gets OKAY. A write to ``DESC`` is answered after exactly one wait state,
because its fields are checked in the data phase, and every other transfer is answered without
a wait state. A ``DESC`` write that gets ERROR gets it after its wait state. A transfer whose
``hsize`` is not 2 gets the two-cycle ERROR without a wait state, at 0x004 too.

A write to ``DESC`` is queued at the ``hclk`` edge that ends its wait state, unless that edge
samples ``hresetn`` low. Such a write is dropped, although the slave, held in reset, shows OKAY
after that edge. Every other write to ``DESC`` that gets OKAY is counted in ``LEVEL`` from the next
transfer on.

Status
~~~~~~

``LEVEL`` counts descriptors that the core has not yet taken. The core takes a descriptor
when it assigns the tile's first segment to an empty bank pair, two cycles before it starts to
accept that tile's fill beats, or three if no segment was being filled when it took the
descriptor. The first case is a bank swap, in which the previous segment's last beat was taken
at the clock edge before the take. ``BUSY`` is 1 from before the core takes a
descriptor until the last result beat of every tile that it has taken has been sent, and it
falls only after ``DONE`` counts that tile. A read that returns ``LEVEL`` = 0 and ``BUSY`` = 0
therefore means that every tile queued before that read has completed, its results have been
sent, and ``DONE`` includes it.

``DONE`` increments by one when the last result beat of a tile is taken at the result port.
It is core state, cleared only by a core reset.

Rounding mode
~~~~~~~~~~~~~

On levels ``comal_mxu_a1``, ``comal_mxu_b0`` and ``comal_mxu_b1`` the rounding mode belongs to
the tile. Each ``DESC`` write takes the rounding that the registers select at that moment into the
queued descriptor, so you can queue tiles of different roundings back to back and write the
registers while tiles run. Transfers take effect in bus order: a ``MODE`` or ``DIRECTED`` write
applies to every ``DESC`` write after it on the bus, even the next transfer, and never to one
before it. A read of either register right behind a write to it returns the written value.

On ``comal_mxu_a1`` and ``comal_mxu_b0`` a tile rounds as ``ROUND`` says. On ``comal_mxu_b1``
``DIRECTED`` takes precedence while ``ENABLE`` is 1:

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - ``ENABLE``
     - ``UP``
     - ``ROUND``
     - Rounding of the tile's FP32 results
   * - 0
     - any
     - 0
     - to nearest with ties to even
   * - 0
     - any
     - 1
     - toward zero
   * - 1
     - 0
     - any
     - down, toward minus infinity
   * - 1
     - 1
     - any
     - up, toward plus infinity

With ``ENABLE`` at 0 a tile rounds as on ``comal_mxu_b0``, whatever ``UP`` holds. Software written
for ``comal_mxu_b0`` never writes 0x01C and may write any value into the reserved bits of
``MODE``, so it gets the same results on ``comal_mxu_b1``. To return from a directed rounding to
the one that ``ROUND`` selects, write ``DIRECTED`` with ``ENABLE`` at 0.

Resets
------

Each domain has its own reset. No port accepts a transfer while the logic behind it is in
reset. ``fill_ready`` and ``res_valid`` are 0 after every rising ``clk`` edge at which
``rst_n`` is sampled 0, and for two more cycles after the first edge at which it is sampled 1.
A beat transferred at the edge that first samples ``rst_n`` low belongs to a tile that the
reset discards. The AHB slave drives ``hreadyout`` = 1 and ``hresp`` = 0 while ``hresetn`` is
0 and takes no transfer, and it takes a transfer in the first ``hclk`` cycle after ``hresetn``
rises.

At power-up, hold both resets low together for at least 8 ``hclk`` cycles with both clocks
running.

Either reset empties the descriptor queue with a handshake across the two clocks. The
resetting domain raises a request and holds it until the other domain acknowledges. Both
queue pointers are then cleared together. ``FLUSHING`` is 1 from the cycle in which the
fabric side sees the request until the handshake ends, and ``DESC`` writes get ERROR during
that time. While ``FLUSHING`` is 1, ``LEVEL`` reads 0. The handshake takes at most 20 ``hclk``
cycles after both resets have ended, including a second core reset that starts while the
first handshake is ending.

A core reset's request is held until ``rst_n`` rises, so ``FLUSHING`` reads 1 and ``DESC``
writes get ERROR for the rest of a long core reset. A core reset's handshake can show in
``FLUSHING`` up to 10 ``hclk`` cycles after both resets have ended, so read ``FLUSHING`` from
then on. A ``DESC`` write that gets OKAY before the handshake shows is removed by it and sets
``DROPPED``.

A core reset alone:

* discards every tile in flight, with its fill beats, partial sums and unsent result beats;
* empties the queue and sets ``DROPPED`` if the queue held a descriptor;
* clears ``DONE`` to 0. Between the reset and the end of the handshake, ``DONE`` reads either
  its old value or 0, never any other value. The core clears its count only after the fabric
  side has acknowledged the request, and the fabric side reads 0 from when it sees the request
  until the handshake ends;
* leaves ``fill_ready`` at 0 until a new descriptor is queued after the handshake;
* leaves ``MODE`` and ``DIRECTED`` as they were, so the next descriptor takes the rounding
  written before the reset.

A fabric reset alone:

* clears the register file, including ``DROPPED``, ``MODE`` and ``DIRECTED``. ``DROPPED`` is
  not set by a fabric reset;
* removes every queued descriptor that the core has not taken when the fabric side's request
  reaches the core, at most 1 ns plus two ``clk`` cycles after the ``hclk`` edge that samples
  ``hresetn`` low;
* lets a tile that the core has taken by then complete and send its results, in the rounding
  that it was queued with, and counts it in ``DONE``, which it does not clear.

Once ``FLUSHING`` reads 0 at least 10 ``hclk`` cycles after both resets have ended, the block
behaves as after power-up.

Arithmetic
----------

Every output is computed as follows, and the reference model (model/comal_model.py) does the
same bit for bit.

FP8 operands
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Format
     - Exponent bias
     - Subnormal (exponent field 0)
     - Special values
   * - E4M3
     - 7
     - m / 8 x 2^-6
     - S.1111.111 is NaN, and there is no infinity
   * - E5M2
     - 15
     - m / 4 x 2^-14
     - exponent 31 with m = 0 is infinity, otherwise NaN

Products
~~~~~~~~

Each product A[r][k] x B[k][j] is exact. No product is rounded or flushed before it is added.
The smallest non-zero product is 2^-32 (two E5M2 subnormals) and the largest magnitude is
below 2^32.

Chunk sums
~~~~~~~~~~

The k range is cut into chunks of 32 consecutive steps. For each output and chunk, the sum s
starts at 0 and takes s = R(s + p) for each product p in k order. R rounds the exact value to
10 significant bits, to nearest with ties to even, then saturates a magnitude above
(2 - 2^-9) x 2^31 to that value with the same sign, and finally flushes a magnitude below
2^-30 to zero. The sum therefore stays an FP16 value with a 6-bit exponent of bias 31 and a
9-bit fraction, exponent 0 meaning zero.

Tile sums
~~~~~~~~~

The chunk sums of an output are added exactly, as 96-bit two's-complement integers in units of
2^-39. The FP32 result is that sum rounded to nearest with ties to even. It is never
subnormal, infinite or -0, and an exact zero is sent as 0x00000000.

A tile queued with ``ROUND`` = 1 rounds toward zero instead: the magnitude of the sum is cut to
24 significant bits and the sign is kept, so the result never exceeds the sum in magnitude and
never carries into the next exponent. The chunk sums round to nearest with ties to even in both
modes, and NaN outputs and exact zeros are sent as in the other mode.

A tile queued with a directed rounding sends, for each output, the largest FP32 value at most the
sum when it rounds down, and the smallest FP32 value at least the sum when it rounds up. The two
results are equal when the sum is exact in FP32 and adjacent FP32 values otherwise, and either may
carry into the next exponent. Every result is a whole number of 2^-39 units, so you can compare it
with the 96-bit sum exactly. The bound holds against this sum of the chunk sums, not against the
exact sum of the products, because the chunk sums round to nearest, saturate and flush in every
rounding. For example, 1 x 1 and 2^-6 x 2^-5 in one chunk give the chunk sum 1.0, which is sent as
0x3F800000 in all four roundings, and a lone product of 2^-32 is flushed and sent as 0x00000000.
Exact zeros are sent as 0x00000000 and NaN outputs as 0x7FC00000 in every rounding, and a result
is never -0 or infinite.

NaN and infinity
~~~~~~~~~~~~~~~~

If any operand that reaches an output, that is A[r][k] or B[k][j] for any k of the tile, is a
NaN or an infinity, the output is sent as 0x7FC00000.
