Comal-MXU integration notes
===========================

Comal-MXU is delivered as one flat ASAP7 hard macro, ``comal_mxu``. It holds an array of 8 x 5
processing elements, eight SRAM macros and about 53,400 placed cells, and runs its core on
``clk`` at 900 MHz and its AHB-Lite slave on ``hclk`` at 500 MHz. The test chip carries one
instance.

The block comes in two layouts of the same netlist, ports and constraints. Release 1.0
(``comal_mxu``, die 174.528 x 116.370 um) is the one for the test chip, and the dense level
(``comal_mxu_dense``, die 159.570 x 106.380 um) is the one for the production die. Both views
describe a cell named ``comal_mxu``, so a chip reads one set or the other. The sections below
describe release 1.0. The section "Dense level" gives what differs for the dense level. Every
level was laid out again for release 1.7, with the pins, die and macro places of its earlier
views. Unless a figure names another run, a release 1.0 figure comes from the layout of release
1.7 (commit b8a8778, which the release run built) and the checks made on that layout. Two more
layouts for the production die share the dense level's die and pins: the low-power level (``comal_mxu_lp``) and its speed
grade at 1.1 GHz (``comal_mxu_1100``), each in a section of its own below.

Outline and placement
---------------------

The die is 174.528 x 116.370 um (20,310 um2), a 1.5:1 rectangle fixed at RTL freeze. The core
is inset 2.16 um on every side, which gives 170.208 x 112.050 um. Place the block unrotated
(R0), with the NoC router beside its west edge, because the pin edges and the fill-port budget
assume it.

The LEF obstructs the whole outline on M1 to M9 and on the threshold-voltage implant layers
(LVTN, LVTP, SLVTN, SLVTP). No chip wire may cross the block on any layer, so route chip signals
around it. The supply is connected only through the VDD and VSS pins on M8 and M9.

Inside the core the SRAMs stand at fixed places, each with a 2 um halo. You need their places
only to check the GDS after the SRAM layouts are merged in.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_feed.g_pair[0].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 2.160, 72.192
     - MY
   * - ``u_feed.g_pair[0].u_a_bank.u_macro``
     - ``fakeram_256x64``
     - 2.160, 2.160
     - MY
   * - ``u_feed.g_pair[1].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 30.888, 72.192
     - R0
   * - ``u_feed.g_pair[1].u_a_bank.u_macro``
     - ``fakeram_256x64``
     - 30.888, 2.160
     - R0
   * - ``g_rmw[0].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 143.100, 80.592
     - R0
   * - ``g_rmw[0].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 163.836, 80.592
     - R0
   * - ``g_rmw[1].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 143.100, 2.160
     - R0
   * - ``g_rmw[1].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 163.836, 2.160
     - R0

Pins
----

Every signal pin sits on the die edge. The counts below are taken from the LEF, and the exact
positions are in it.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 8 24

   * - Edge
     - Ports
     - M4
     - M5
     - M6
     - Span along the edge
   * - West
     - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - 75
     - 0
     - 55
     - y = 47.2 to 69.1 um
   * - East
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``
     - 83
     - 0
     - 47
     - y = 40.1 to 75.4 um, between the two RMW corners
   * - South
     - The 86 AHB-Lite pins, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 0
     - 90
     - 0
     - x = 50.7 to 140.1 um
   * - North
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 0
     - 34
     - 0
     - x = 52.4 to 138.3 um

``clk`` is at x = 87.28 um and ``hclk`` at x = 56.94 um on the south edge. Each clock pin drives
one BUFx12_ASAP7_75t_L.

Clocks
------

``clk`` and ``hclk`` are asynchronous in functional operation. In scan shift both run at 10 ns
(100 MHz) from one tester clock, as the Scan section explains. The Liberty views contain the
block's clock trees, so their arcs are measured from the clock pins. Core-domain skew inside the
block is limited to 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 12 16 16

   * - Corner
     - clk latency, least to greatest
     - clk mean
     - clk skew
     - hclk mean arrival
     - Pin capacitance of ``clk`` and ``hclk``
   * - slow (SS, 0.63 V, 100 C)
     - 194.2 to 219.8 ps
     - 207.5 ps
     - 25.6 ps
     - 65.2 ps
     - 1.162 fF
   * - typical (TT, 0.70 V, 25 C)
     - 143.6 to 163.0 ps
     - 152.4 ps
     - 19.3 ps
     - 48.3 ps
     - 1.252 fF
   * - fast (FF, 0.77 V, 0 C)
     - 114.4 to 131.8 ps
     - 121.2 ps
     - 17.3 ps
     - 38.7 ps
     - 1.392 fF

The clock figures come from the skew check of the release 1.7 layout with the extracted
parasitics of each corner, over 8,680 register clock pins and 12 SRAM clock pins for clk and over
the fabric registers for hclk. The pin capacitances are those of the block's Liberty view at each
corner.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active-low synchronous resets. The block has no
reset synchronizer, so the chip's reset controller must release each one synchronously to its
own clock, as AHB requires of HRESETn. Both are timed inputs.

At power-up, hold both resets low together for at least 8 ``hclk`` cycles with both clocks
running. After that either reset can be applied alone, in any traffic, and can be as short as
one cycle of its clock. Keep both clocks running while either reset is low and until
``FLUSHING`` reads 0 at least 10 ``hclk`` cycles after both resets have ended, because the
descriptor queue is emptied by a request and acknowledge handshake across the two clocks. At
other times either clock may stop.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - A reset of this domain alone
   * - ``rst_n``
     - Discards every tile in flight, with its fill beats, partial sums and unsent result beats.
       Empties the descriptor queue, sets ``DROPPED`` if the queue held a descriptor, and clears
       ``DONE``. ``fill_ready`` and ``res_valid`` are 0 after every clk edge that samples
       ``rst_n`` low and for two cycles after its release, so the NoC sees no transfer while the
       core is in reset.
   * - ``hresetn``
     - Clears the register file, including ``DROPPED``, and empties the queue without setting
       ``DROPPED``. A tile that the core has already taken completes, is sent and is counted in
       ``DONE``. While ``hresetn`` is low the slave drives ``hreadyout`` = 1 and ``hresp`` = 0 and
       takes no transfer. It takes a transfer in the first ``hclk`` cycle after the release.

A core reset's handshake can show in ``FLUSHING`` up to 10 ``hclk`` cycles after both resets
have ended, so read ``FLUSHING`` from then on. A ``DESC`` write that gets OKAY before the
handshake shows is removed by it and sets ``DROPPED``. From 10 ``hclk`` cycles after both resets
have ended, ``DESC`` writes get ERROR until ``FLUSHING`` reads 0. The handshake ends at most 20
``hclk`` cycles after both resets have ended. The Resets section of the Comal-MXU interface gives
the full behaviour at the ports and registers.

Port budgets
------------

The delays below are the part of the period that the chip may use outside the block. Minimum
delays are 0. The block is timed with every input driven by BUFx4_ASAP7_75t_L and with 5 fF on
every output.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``fill_valid``, ``fill_data``, ``fill_ready``
     - clk
     - 400 ps
     - 445 ps
   * - ``res_ready``, ``res_valid``, ``res_data``
     - clk
     - 400 ps
     - 445 ps
   * - AHB-Lite ports and ``hresetn``
     - hclk
     - 1,000 ps
     - 1,000 ps
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]`` in ``func``
     - clk
     - 555 ps
     - 555 ps
   * - ``scan_in[15]`` and ``scan_out[15]`` in ``func``
     - hclk
     - 555 ps
     - 555 ps
   * - Every port in ``shift``
     - clk, or hclk for the fabric ports
     - 4 ns (40%)
     - 4 ns (40%)

Every port delay refers to the clock edge at one register of the block, the register whose
clock arrives nearest the mean arrival of its clock, and not to the edge at the clock pin. The
SDC views name these registers (``u_array.g_row[2].g_column[0].u_pe.east_chunk_last`` for clk and
``u_regs.core_flush_acknowledge`` for hclk). The registers at the ports lie within 11.5 ps of the
mean at the slow corner.

This means that the budget starts at the clock pin's edge plus the block's mean
insertion delay, 207.5 ps for clk at the slow corner. Clock the chip registers that launch into
and capture from these ports at that time, and the budgets above hold as they stand. If they
are clocked at the pin's edge instead, an input path gains the insertion delay for setup and
loses it for hold, and an output path loses it for setup. Timing the block through its Liberty
view takes care of this, because its arcs already contain the insertion delay. Release 1.0's
views leave out the wires of the tree, as the section "Timing and power views" explains.

``fill_ready``, ``res_valid`` and ``res_data`` leave from registers beside their pins. The fill
port takes one beat in every clk cycle of a segment, with a two-cycle pause at each bank swap,
and every cycle in which ``fill_valid`` is 0 during a tile delays that tile's compute by one
cycle. The result port needs ceil(M x 10 / 4)
beats per tile, 20 at M = 8, and can be stalled in any cycle. A long stall holds back the tiles
behind it, because only two tiles have result slots. The AHB slave answers a ``DESC`` write
after one wait state and every other transfer without one.

Scan
----

The block has full scan with mux-D scan flops in 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. The chains were stitched in layout and are listed in the table. An inverting
chain delivers each bit at ``scan_out`` inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0, 3, 6, 9, 12
     - clk
     - 578
     - no
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - clk
     - 579
     - yes
   * - 15
     - hclk
     - 165
     - yes

The 8,845 scan flops therefore load in 579 shift cycles. These are the chains of the release 1.7
layout, and a shift simulation through all 16 of them passed in its checks.

The test controls work as follows:

* Hold ``scan_mode`` at 1 for the whole scan test. It holds every SRAM chip enable low, so the
  SRAMs are neither written nor read, and they are not on any chain.
* Set ``scan_en`` to 1 to shift and to 0 for the capture cycle. The clock gates take
  ``scan_en`` on their test input, so every group shifts.
* In functional operation hold both at 0.
* During shift and capture, drive ``clk`` and ``hclk`` from one tester clock, in phase, at up to
  100 MHz.

The shift constraints take both clocks from that one tester clock, in phase, so the paths
between clk and hclk are timed as single-cycle paths at 10 ns, hold included. In ``func`` the
same paths are asynchronous, bounded by a 1 ns maximum delay and without a hold check. At the
slow corner hclk reaches its registers about 140 ps before clk reaches its own, so the paths
from hclk into clk needed hold repair. The ECO stage of the release 1.7 layout repaired 100.5 ps
of shift-mode hold misses there with 250 buffers. The constraints take the
edges at the two clock pins to be simultaneous, so any skew between them at the pins is not
covered.

``scan_en`` is an ordinary timed input in ``shift``, with 4 ns (40% of the period) against clk.
Its tree to every scan flop and clock gate and the capture that follows the last shift are
therefore timed, at the shift period only. Capture at the functional clock rate is not
constrained. ``scan_en`` presents 2.88 fF at the slow corner.

Supply
------

VDD and VSS are pins on M8 (horizontal) and M9 (vertical) across the core. Every one is a
strap 1.6 um wide. VDD has 10 straps on M8 and 8 on M9, and VSS has 11 on M8 and 8 on M9. Each net's
M8 straps repeat every 10.8 um and its M9 straps every 21.6 um. Connect the chip's grid to the
M9 pins. Signals inside the block route on M2 to M7.

The block's static IR drop is limited to 3% on each rail. It is measured from the block's own
supply pins, at the typical corner, with the activity of the sustained workload. In a hierarchy
the drops of the levels add, because the chip's drop down to these pins comes on top of the
block's. The chip's IR-drop limit must therefore be shared out between the levels, with 3% of it
given to the block.

Fed over every M9 pin shape, the sign-off run of the release 1.7 layout measured 2.10% (14.7 mV)
on VDD and 1.98% on VSS, at 73.5 mW for the block. That power counts the SRAMs twice, once as
their Liberty views' own power (30.1 mW) and again as the specification's estimate of 2.0 mW per
256x64 and 2.5 mW per 128x64 (18.0 mW). Sign-off judges this figure, so it is the upper of the
two SRAM powers below.

Feeding the block from bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If you feed the block from bumps rather than along its M9 pins, each pad must sit over an M9
strap of its own rail, and the drop then depends on how densely the straps are fed. The worst
point is at the RMW SRAMs along the east edge on both levels. The table gives the drop for two
SRAM powers: (a) the SRAM power that sign-off counts, the SRAM Liberty's own power plus the
specification's estimate (48.2 mW in all), and (b) the specification's estimate alone (18.0 mW).
With (b) an array of eight bumps per rail, 16 um pads 52 um apart for each rail, keeps both
levels within 3%. With (a) that array is over 3% on both. For release 1.0 you must then feed
every M9 pin along its length. For the dense level you must place a bump on every M9 strap at
least every 58.2 um along it, with each pad joined to its strap over about 14 um, which gives
2.99% with no margin. Feed more densely than that where your bump process allows, or feed the
pins along their length.

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - Level
     - Feed
     - VDD / VSS drop, (a)
     - VDD / VSS drop, (b)
   * - release 1.0
     - every M9 pin, along its length
     - 2.10% / 1.98%
     - not measured
   * - release 1.0
     - eight bumps per rail, 16 um pads 52 um apart for each rail
     - 4.79% / 3.92%
     - 1.83% / 1.66%
   * - dense
     - every M9 pin, along its length
     - 2.44% / 2.04%
     - not measured
   * - dense
     - eight bumps per rail, as above
     - 4.58% / 3.66%
     - 1.88% / 1.63%
   * - dense
     - a bump on every M9 strap every 58.2 um, 16 bumps per rail in a 21.4 x 29.1 um
       checkerboard, each pad joined to its strap over 14 um
     - 2.99% / 2.76%
     - not measured

The drop above the bumps (bump, pad via, package and your own grid) comes on top of these
figures. They come from the sign-off command's ir check on the release 1.7 layouts, fed as
``scripts/ir_probe.py`` places the bumps, and the run record "IR drop fed from bumps" describes
the method.

With the clock running and no tile queued, standard-cell power must be at most 12% of full load, and
a half-row tile (M = 4) must draw at most 60% of it. At the typical corner the power check on the
release 1.7 layout measured 25.75 mW of standard-cell power at full load, 55.96% of it at half load
and 4.72% at idle. The chip does not need to stop ``clk`` to reach the idle figure.

SRAMs in the GDS
----------------

The GDS holds the routed block as the cell ``comal_mxu``. It contains every wire and via of the
routed database, the pin shapes and labels of every port, the die outline on layer 235/0, and
the layouts of the 142 standard cells that the block uses, merged from the kit's LVT and SLVT
cell libraries.

The kit ships no layout for either SRAM. The GDS therefore places ``fakeram_256x64`` and
``fakeregfile_128x64`` by name at the eight positions in the table above, but holds no
structure for either, not even their pins. The assembly must supply a structure of each name,
drawn from its LEF origin, 16.72 x 42 um for ``fakeram_256x64`` and 8.36 x 33.6 um for
``fakeregfile_128x64``, with pins and supply straps where the LEF abstracts have them. This must
be done before the chip's DRC, LVS and mask data. The block's own DRC and LVS ran on this GDS
and so did not check any SRAM layout.

Hand-off files
--------------

``make handoff`` builds the block through ``make final`` and the power-ratio check, and copies
the files below into ``build/comal_mxu/handoff``. ``MANIFEST.txt`` there lists each file with
its size, SHA-256 and the make rule that writes it, and names the commit (marked if the
checkout had uncommitted changes). ``make views`` does the same and also rewrites the text
views in ``views/``, where the first line of each names the make rule in place of the tool's
stamp. Commit ``views/`` after it. The other files are built only, from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - File
     - Contents
     - Kept
   * - ``comal_mxu.lef``
     - Outline, signal pins, VDD and VSS pins on M8 and M9, and the obstructions.
     - ``views/``
   * - ``comal_mxu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of the block in ``func``, with arcs against ``clk`` and ``hclk`` that
       contain the clock trees, one file per corner.
     - ``views/``
   * - ``comal_mxu_func.sdc``, ``comal_mxu_shift.sdc``
     - The constraints of each mode, written against the built tree, with the port budgets
       referred to the named registers. The input drivers name no library, so a session with
       any corner's cell libraries reads them.
     - ``views/``
   * - ``comal_mxu.gds``
     - The routed block, as the previous section describes.
     - built
   * - ``comal_mxu.v``
     - The final netlist, with scan chains, clock trees and ECO buffers, and the SRAMs as
       instances of their macros.
     - built
   * - ``comal_mxu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted from the routed block, one file per corner. The kit gives one set
       of extraction rules, so the three files hold the same values.
     - built
   * - ``comal_mxu_power_full.rpt``, ``_half.rpt``, ``_idle.rpt``, ``power_ratios.rpt``
     - Power of the three workloads at the typical corner, and the two ratios.
     - built

The Liberty views cover ``func`` only. Shift-mode timing is in the shift SDC, so use it with the
netlist and SPEF when you time scan at the chip level.

Dense level
-----------

The dense level, ``comal_mxu_dense``, is the same netlist in a smaller outline, for the
production die. Its ports, pin edges, port budgets, modes, scan chains, reset behaviour and
register map are release 1.0's, and so are the arrangement and orientation of the SRAMs. What
differs is below. Its figures come from its layout of release 1.7 and from the checks made on
that layout. Its views in ``views/`` are named
``comal_mxu_dense.lef``, ``comal_mxu_dense_slow.lib`` and so on, and describe the cell
``comal_mxu``.

The die is 159.570 x 106.380 um (16,975 um2), with the core inset 2.16 um on every side
(155.250 x 102.060 um). Place it unrotated, as release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_feed.g_pair[0].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 2.160, 62.208
     - MY
   * - ``u_feed.g_pair[0].u_a_bank.u_macro``
     - ``fakeram_256x64``
     - 2.160, 2.160
     - MY
   * - ``u_feed.g_pair[1].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 30.888, 62.208
     - R0
   * - ``u_feed.g_pair[1].u_a_bank.u_macro``
     - ``fakeram_256x64``
     - 30.888, 2.160
     - R0
   * - ``g_rmw[0].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 127.980, 70.608
     - R0
   * - ``g_rmw[0].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 148.716, 70.608
     - R0
   * - ``g_rmw[1].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 127.980, 2.160
     - R0
   * - ``g_rmw[1].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 148.716, 2.160
     - R0

The pins keep their edges and layers in shorter spans: the fill port on the west edge between
y = 47.2 and 59.2 um (M4 and M6), the result port on the east edge between y = 38.8 and 67.5 um,
the AHB, clock and reset pins on the south edge between x = 50.7 and 124.9 um (M5), and the scan
pins on the north edge between x = 51.9 and 123.7 um. VDD has 9 straps on M8 and 8 on M9, and
VSS 10 on M8 and 8 on M9. The M9 straps repeat every 21.4 um for each net.

The fabric clock's tree is built to the core clock's mean insertion delay, so that shift-mode
hold between the clocks is met inside the block. Every ``hclk`` arc of the dense views is
therefore later than release 1.0's by the added latency, and the AHB port registers see
``hclk`` at about the same time as the core's registers see ``clk``. The figures come from the
skew check with the extracted parasitics of each corner, and the pin capacitances, which here
include the wire from the pin to the first buffer, from the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 12 16 16

   * - Corner
     - clk latency, least to greatest
     - clk mean
     - clk skew
     - hclk mean
     - Pin capacitance of ``clk`` and ``hclk``
   * - slow
     - 217.3 to 237.7 ps
     - 227.7 ps
     - 20.4 ps
     - 234.9 ps
     - 5.969, 0.867 fF
   * - typical
     - 159.2 to 175.5 ps
     - 167.1 ps
     - 16.3 ps
     - 173.3 ps
     - 6.060, 0.896 fF
   * - fast
     - 126.0 to 142.4 ps
     - 132.9 ps
     - 16.4 ps
     - 137.1 ps
     - 6.199, 0.943 fF

The port budgets are release 1.0's. The SDC views refer the clk ports to
``u_array.g_row[0].g_column[3].u_pe.odd_value[0]`` and the hclk ports to
``u_regs.queue_entries[10]``. The AHB arcs below move the most against release 1.0. Close your
AHB master's hold against the dense views, not against release 1.0's: the hold that the block
needs at its AHB inputs rises by about 160 ps at the slow corner and 95 ps at the fast corner.

.. list-table:: Arcs of the Liberty views (ps), read by ``scripts/read_views.tcl``
   :header-rows: 1

   * - Arc
     - 1.0 slow
     - 1.0 fast
     - Dense slow
     - Dense fast
   * - ``hready`` hold
     - -7.04
     - 1.86
     - 153.84
     - 97.19
   * - ``haddr[2]`` hold
     - 4.43
     - 8.14
     - 165.08
     - 102.59
   * - ``haddr[2]`` setup
     - 126.07
     - 66.72
     - 16.45
     - -2.28
   * - ``hclk`` to ``hrdata[0]``
     - 149.23
     - 81.95
     - 419.30
     - 229.02
   * - ``clk`` to ``res_valid``
     - 263.17
     - 145.77
     - 457.93
     - 257.71
   * - ``fill_data[0]`` hold
     - 75.39
     - 52.21
     - 122.94
     - 86.27

Part of every difference is the wires, which the release 1.0 views leave out (section "Timing
and power views"). With the budgets of 1,000 ps on each AHB port, ``hrdata`` still leaves the
chip 1,581 of the 2,000 ps at the slow corner, and ``haddr[2]`` leaves it 1,984 ps.

Read as chip integration reads them, with the hand-off SPEF, the dense level gives 138.6 ps of
worst setup slack in ``func`` at the slow corner, where sign-off reads 144.9 ps. The 6.3 ps come
from the parasitics alone, as for release 1.0: read with sign-off's SPEF, the SDC view gives
144.9 ps of setup and 13.4 ps of hold slack, sign-off's figures.

Fed over every M9 pin shape, the dense level drops 2.44% (17.1 mV) on VDD and 2.04% on VSS,
against 2.10% and 1.98% for release 1.0, since the same current comes from 16% less area. Fed
from bumps it needs a denser feed than release 1.0, as the section "Supply" explains.

Low-power level
---------------

The low-power level, ``comal_mxu_lp``, is the dense level's block with the power changes of the
specification's section "Low-power level". It has the dense level's die, core, macro places and
orientations, ports, port budgets, modes, scan chains, reset behaviour and register map, and
every signal pin stands where the dense level's LEF view has it, on the same layer and with the
same shape. It can therefore take the dense level's place on a die with no change to the chip's
routing to its pins. Its views in ``views/`` are named ``comal_mxu_lp.lef``,
``comal_mxu_lp_slow.lib`` and so on, and describe the cell ``comal_mxu``. Its figures come from its
layout of release 1.7.

Its clocks differ from the dense level's in two ways. The SRAM clock pins are gated, each behind
its own gate and a buffer beside the macro, and they are clocked ahead of the registers, so that
their input pins have hold margin. The bank gates behind the group gates spread the register
latencies wider than on the dense level. The figures come from the skew check with the extracted
parasitics of each corner, and count the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 12 12 16

   * - Corner
     - clk registers, least to greatest
     - SRAM clock pins
     - clk register mean
     - clk skew with the SRAM pins
     - hclk mean
   * - slow
     - 265.3 to 307.2 ps
     - 248.4 to 260.7 ps
     - 282.6 ps
     - 58.8 ps
     - 302.9 ps
   * - typical
     - 195.0 to 229.6 ps
     - 180.4 to 189.9 ps
     - 209.2 ps
     - 49.2 ps
     - 223.7 ps
   * - fast
     - 154.7 to 187.4 ps
     - 140.2 to 149.2 ps
     - 167.8 ps
     - 47.2 ps
     - 176.6 ps

The pin capacitance of ``clk`` is 7.487, 7.577 and 7.717 fF at the slow, typical and fast
corners, and that of ``hclk`` 0.754, 0.784 and 0.830 fF.

The fabric clock's tree is built to the core clock's mean insertion delay, as on the dense level.
The port budgets are the dense level's.

The arcs below move the most against the dense level. Close your AHB master's hold against
the low-power level's views when you place this level: the hold that the block needs at its AHB
inputs rises by up to about 75 ps at the slow corner and 40 ps at the fast corner against the
dense level's.

.. list-table:: Arcs of the Liberty views (ps), read by ``scripts/read_views.tcl``
   :header-rows: 1

   * - Arc
     - Dense slow
     - Dense fast
     - Low-power slow
     - Low-power fast
   * - ``hready`` hold
     - 153.84
     - 97.19
     - 209.85
     - 129.51
   * - ``haddr[2]`` hold
     - 165.08
     - 102.59
     - 239.72
     - 144.75
   * - ``haddr[2]`` setup
     - 16.45
     - -2.28
     - -30.96
     - -29.67
   * - ``hclk`` to ``hrdata[0]``
     - 419.30
     - 229.02
     - 440.63
     - 245.23
   * - ``clk`` to ``res_valid``
     - 457.93
     - 257.71
     - 457.16
     - 258.78
   * - ``fill_data[0]`` hold
     - 122.94
     - 86.27
     - 150.10
     - 107.13

With the budgets of 1,000 ps on each AHB port, ``hrdata`` leaves the chip 1,559 of the 2,000 ps at
the slow corner. Read as chip integration reads them, with the hand-off SPEF, the views give
20.5 ps of worst setup slack in ``func`` at the slow corner and 6.9 ps of hold slack at the fast
corner.

The sustained workload draws the following at each corner (``make LEVEL=comal_mxu_lp corner-power``
on its layout of release 1.7). The SRAM figures come from the kit's typical SRAM views at every
corner, which charge every clock edge whatever the enables, so the SRAM gates save more in these
figures than they would with a compiled SRAM that gates its own clock.

.. list-table:: Power of the sustained workload (mW), low-power level
   :header-rows: 1

   * - Corner
     - Cells, leakage
     - Cells, total
     - SRAMs, leakage
     - SRAMs, total
     - Block
   * - slow
     - 0.577
     - 19.17
     - 1.031
     - 19.81
     - 38.99
   * - typical
     - 0.061
     - 22.69
     - 1.031
     - 19.81
     - 42.50
   * - fast
     - 0.034
     - 29.99
     - 1.031
     - 19.81
     - 49.80

With nothing queued and the clock running, the block draws 2.14 mW at the typical corner, 1.03
mW of it SRAM leakage (the power check's idle run).

The grid is the dense level's. Fed over every M9 pin shape, the low-power level drops less than the
dense level, since it draws less (the sign-off ir check of its release 1.7 layout, figures below).
Fed from bumps, with the base feed of eight bumps per rail about 52 um apart, it drops 3.46% on VDD
and 2.76% on VSS at the SRAM power that sign-off counts, and 1.80% and 1.65% at the specification's
SRAM power alone (``scripts/ir_probe.py`` with the sign-off command's ir check on the release 1.7
layout, as the run record "IR drop fed from bumps" describes). At the SRAM power that sign-off
counts, the base feed is therefore not enough, as for the dense level. A bump column on every M9
pair, pads 21.4 um apart in x and 29.1 um in y with eight feed points under each, gives 2.24% on VDD
and 2.07% on VSS at that power, within 3%. This is the feed that the dense level needs too, and the
low-power level's lower current leaves it 0.75 points more margin. A chip that feeds the M9 pins
along their length gets 1.82% on VDD and 1.53% on VSS.

Speed grade
-----------

The speed grade, ``comal_mxu_1100``, is the low-power level's block closed at a core clock of
909 ps (1.1 GHz) at the same slow corner. It has the low-power level's die, core, macro places,
ports, modes, scan chains, reset behaviour and register map, and every signal pin stands where
the dense and low-power levels' LEF views have it, on the same layer and with the same shape, so
a chip can take any of the three in one place. Its views in ``views/`` are named
``comal_mxu_1100.lef``, ``comal_mxu_1100_slow.lib`` and so on, and describe the cell
``comal_mxu``. Its figures come from its layout of release 1.7.

Run ``clk`` at 909 ps and ``hclk`` at 2,000 ps. The port budgets outside the block are the other
levels' in picoseconds (400 ps on the fill inputs and ``res_ready``, 445 ps on ``fill_ready`` and
the result outputs, 1,000 ps on the AHB ports), so the chip's fill source and result sink must
meet them at the faster clock. ``rst_n``, ``scan_en``, ``scan_mode`` and the core scan chains get
455 ps, half the period, and the fabric chain half of ``hclk``'s, as before. The SDC views hold the
crossings between the two clocks to 909 ps.

The clock figures come from the skew check with the extracted parasitics of each corner, and
count the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 12 12 16

   * - Corner
     - clk registers, least to greatest
     - SRAM clock pins
     - clk register mean
     - clk skew with the SRAM pins
     - hclk mean
   * - slow
     - 255.2 to 295.9 ps
     - 233.5 to 248.8 ps
     - 272.6 ps
     - 62.4 ps
     - 279.0 ps
   * - typical
     - 186.2 to 222.5 ps
     - 168.4 to 179.7 ps
     - 200.6 ps
     - 54.1 ps
     - 206.2 ps
   * - fast
     - 146.6 to 182.0 ps
     - 131.5 to 140.6 ps
     - 160.5 ps
     - 50.5 ps
     - 163.1 ps

The pin capacitance of ``clk`` is 7.286, 7.377 and 7.516 fF at the slow, typical and fast
corners, and that of ``hclk`` 0.775, 0.804 and 0.850 fF.

The arcs below move the most against the low-power level. The block needs more hold at its fill
inputs, about 48 ps more at the slow corner and 20 ps at the fast corner, so close the fill
source's hold against these views. The AHB inputs need up to 41 ps more setup and up to 28 ps
less hold at the slow corner. ``clk`` to ``res_valid`` is 26 ps shorter and ``hclk`` to
``hrdata[0]`` 26 ps longer.

.. list-table:: Arcs of the Liberty views (ps), read by ``scripts/read_views.tcl``
   :header-rows: 1

   * - Arc
     - Low-power slow
     - Low-power fast
     - Speed grade slow
     - Speed grade fast
   * - ``fill_data[0]`` hold
     - 150.10
     - 107.13
     - 198.27
     - 126.67
   * - ``hready`` hold
     - 209.85
     - 129.51
     - 201.19
     - 123.51
   * - ``haddr[2]`` hold
     - 239.72
     - 144.75
     - 211.87
     - 130.78
   * - ``haddr[2]`` setup
     - -30.96
     - -29.67
     - 9.83
     - -7.38
   * - ``hclk`` to ``hrdata[0]``
     - 440.63
     - 245.23
     - 466.83
     - 255.70
   * - ``clk`` to ``res_valid``
     - 457.16
     - 258.78
     - 431.01
     - 247.98

Read as chip integration reads them, with the hand-off SPEF, the views give 46.7 ps of worst
setup slack in ``func`` at the slow corner and 1.8 ps of hold slack at the fast corner.

The sustained workload draws the following at each corner (``make LEVEL=comal_mxu_1100
corner-power`` on its layout of release 1.7), with the SRAM figures from the kit's typical SRAM
views as for the low-power level.

.. list-table:: Power of the sustained workload (mW), speed grade
   :header-rows: 1

   * - Corner
     - Cells, leakage
     - Cells, total
     - SRAMs, leakage
     - SRAMs, total
     - Block
   * - slow
     - 0.668
     - 22.76
     - 1.031
     - 23.99
     - 46.74
   * - typical
     - 0.078
     - 26.95
     - 1.031
     - 23.99
     - 50.93
   * - fast
     - 0.045
     - 35.50
     - 1.031
     - 23.99
     - 59.49

With nothing queued and the clock running, the block draws 2.30 mW at the typical corner, 1.03
mW of it SRAM leakage (the power check's idle run).

The grid is the low-power level's. Fed from bumps, the speed grade needs more than the base feed
of eight bumps per rail about 52 um apart: that drops 4.21% on VDD and 3.35% on VSS at the SRAM
power that sign-off counts (2.25% and 1.95% at the specification's SRAM power at 1.1 GHz alone).
Feed it with a bump column on every M9 pair, pads 21.4 um apart in x and 29.1 um in y with eight
feed points under each, which gives 2.73% on VDD and 2.52% on VSS at that power, or more densely,
since that leaves only 0.27 points of margin (``scripts/ir_probe.py`` on the release 1.7 layout,
as the run record "IR drop fed from bumps" describes). A chip that feeds the M9 pins along their
length gets 2.22% on VDD and 1.86% on VSS.

Mask revisions
--------------

The base revision ``comal_mxu_a0`` is the speed grade with 581 spare cells, and the metal-only
revision ``comal_mxu_a1`` is A0 with a rounding mode made from 56 of those spares. Both have the
speed grade's die, core, macro places, ports, pins (in place, layer and shape), modes and
constraints, and A0's 16 scan chains, which load in 582 shift cycles. They run ``clk`` at 909 ps
and ``hclk`` at 2,000 ps with the speed grade's port budgets. A1's base layers (devices, gates and
contacts) and its M1, M8, M9, V7 and V8 equal A0's, so a die can move from A0 to A1 with new masks
for M2 to M7 and V1 to V6 alone. Their views in ``views/`` are ``comal_mxu_a0.lef``,
``comal_mxu_a0_slow.lib`` and so on, and ``comal_mxu_a1.lef``, ``comal_mxu_a1_slow.lib`` and so
on. Both describe the cell ``comal_mxu``, so a chip instantiates either under one name. Their SPEF
views are extracted as sign-off extracts them, as the speed grade's are, so they read the worst
setup path as sign-off does.

The blocks hold at least 6 ps of hold at the fast corner in both modes, where the speed grade
held 1.8 ps, because a chip that times the block flat reads hold inside it 4 to 6 ps worse than
the block alone. Read as chip integration reads them, A0's views give +45.2 ps of worst setup
slack in ``func`` at the slow corner and +6.5 ps of hold at the fast corner, and A1's +45.2 ps
and +6.4 ps. A1's arcs are within 4 ps of A0's: at the slow corner ``fill_data[0]`` needs
206.4 ps of hold on A1, ``hready`` 234.1 ps and ``haddr[2]`` 236.8 ps, and ``clk`` to
``fill_ready`` takes 527.7 ps and ``hclk`` to ``hrdata[0]`` 496.2 ps, against 206.1, 233.7,
237.3, 527.5 and 493.0 ps on A0. A1's clock figures from the skew check equal A0's below to
within 0.2 ps.

.. list-table:: Clock figures of A0 from the skew check, with the SRAM pins (ps)
   :header-rows: 1

   * - Corner
     - clk registers, least to greatest
     - SRAM clock pins
     - clk register mean
     - clk skew with the SRAM pins
     - hclk mean
   * - slow
     - 276.4 to 316.9
     - 258.2 to 272.9
     - 296.1
     - 58.6
     - 305.9
   * - typical
     - 206.8 to 233.4
     - 186.5 to 196.1
     - 217.6
     - 46.9
     - 225.9
   * - fast
     - 163.9 to 188.3
     - 145.5 to 152.9
     - 173.9
     - 42.8
     - 178.5

A0's clocks arrive later than the speed grade's at the slow corner (``clk`` mean 296.1 against
272.6 ps, ``hclk`` mean 305.9 against 279.0 ps), so the AHB and fill arcs move: ``hready`` needs
233.7 ps of hold at the slow corner (speed grade 201.2 ps) and ``haddr[2]`` 237.3 ps. The fill
inputs need 206.1 ps of hold (speed grade 198.3 ps). Close the AHB master's and the fill source's
hold against these views.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, their timing and every register of the speed grade are the same on both revisions, and
``ID`` reads 0x434D0105 on both. A1 adds one register, ``MODE`` at 0x018, whose bit 0 selects
round toward zero for the tiles queued after it is written, and which ``hresetn`` clears (section
"Registers" of the interface description). On A0, 0x018 is not listed: a write there has no
effect and a read returns 0. Software tells the two apart by the chip's own revision register,
not by the block's ``ID``, which reads the same on both. A tile queued with ``MODE`` at 0,
the value after every fabric reset, gives the same results on both.

Base revision B0
----------------

``comal_mxu_b0`` is the next full-mask revision of the production block. It has A1's function
and registers, ``MODE`` at 0x018 included, the same ports, clocks, modes and port budgets, and 16
scan chains of its own that load in 582 shift cycles. It runs ``clk`` at 909 ps and ``hclk`` at
2,000 ps. Its A banks are the kit's
single-port 128x64 SRAMs, and its die is smaller, so it does not fit A0's or A1's footprint: a
chip that moves to B0 needs its floorplan changed where the block stands. The views in ``views/``
are ``comal_mxu_b0.lef``, ``comal_mxu_b0_slow.lib`` and so on, and describe the cell
``comal_mxu``, as A0's and A1's do. Its SPEF views are extracted as sign-off extracts them.

.. list-table:: B0 against A0 and A1
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - A0 and A1
     - B0
   * - Die
     - 159.570 x 106.380 um (16,975 um2)
     - 153.846 x 102.600 um (15,785 um2)
   * - Fill pins, west edge
     - 130
     - 130 at the same spacing, 35.148 to 47.056 um
   * - Result pins, east edge
     - 130
     - 130, spacing x 0.856, 38.988 to 63.568 um
   * - Scan pins, north edge
     - 34
     - 34, spacing x 0.940, 51.276 to 118.668 um
   * - AHB, clock and reset pins, south edge
     - 90
     - 90, spacing x 0.908, 51.276 to 118.668 um
   * - Supply pins
     - VDD and VSS on M8 and M9
     - the same, eight M9 pairs at a pitch of 20.5 um
   * - SRAMs
     - two ``fakeram_256x64`` B banks, two ``fakeram_256x64`` A banks, four
       ``fakeregfile_128x64``
     - two ``fakeram_256x64`` B banks, two ``fakeram7_128x64`` A banks, four
       ``fakeregfile_128x64``

Every signal pin keeps its name, direction, layer, shape, edge and order along the edge, so only
the positions in the table move. The SRAMs stand here, and the assembly must supply a layout of
``fakeram7_128x64`` (16.72 x 21.6 um from its LEF origin) as well as the other two:

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_feed.g_pair[0].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 2.160, 58.416
     - MY
   * - ``u_feed.g_pair[0].u_a_bank.u_macro``
     - ``fakeram7_128x64``
     - 2.160, 2.160
     - MY
   * - ``u_feed.g_pair[1].u_b_bank.u_macro``
     - ``fakeram_256x64``
     - 30.888, 58.416
     - R0
   * - ``u_feed.g_pair[1].u_a_bank.u_macro``
     - ``fakeram7_128x64``
     - 30.888, 32.784
     - R0
   * - ``g_rmw[0].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 122.364, 66.816
     - R0
   * - ``g_rmw[0].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 143.100, 66.816
     - R0
   * - ``g_rmw[1].u_rmw.u_low.u_macro``
     - ``fakeregfile_128x64``
     - 122.364, 2.160
     - R0
   * - ``g_rmw[1].u_rmw.u_high.u_macro``
     - ``fakeregfile_128x64``
     - 143.100, 2.160
     - R0

Read as chip integration reads them (``scripts/read_views.tcl``), B0's views give +28.9 ps of
worst setup slack in ``func`` at the slow corner and +6.5 ps of hold at the fast corner, and every
view reads clean.

.. list-table:: Arcs of B0's views (ps), slow, typical and fast corners
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
     - A0, slow
   * - ``fill_data[0]`` setup
     - -93.62
     - -77.73
     - -65.16
     -
   * - ``fill_data[0]`` hold
     - 181.68
     - 139.10
     - 115.29
     - 206.1
   * - ``res_ready`` setup
     - 75.47
     - 49.03
     - 37.76
     -
   * - ``clk`` to ``fill_ready``
     - 436.93
     - 314.32
     - 244.18
     -
   * - ``clk`` to ``res_valid``
     - 385.81
     - 279.70
     - 220.46
     -
   * - ``haddr[2]`` hold
     - 206.46
     - 156.54
     - 126.02
     - 237.3
   * - ``hready`` hold
     - 209.33
     - 156.97
     - 125.23
     - 233.7
   * - ``hclk`` to ``hrdata[0]``
     - 382.95
     - 276.20
     - 214.53
     -

.. list-table:: Clock figures of B0 from the skew check, with the SRAM pins (ps)
   :header-rows: 1

   * - Corner
     - clk latency of every sink, least to greatest
     - clk mean
     - clk skew with the SRAM pins
     - hclk mean
   * - slow
     - 217.9 to 279.1
     - 262.2
     - 61.3
     - 266.5
   * - typical
     - 156.0 to 206.1
     - 192.5
     - 50.1
     - 196.7
   * - fast
     - 120.7 to 165.6
     - 153.4
     - 44.8
     - 155.2

B0's clock arrives about 34 ps earlier than A0's at the slow corner (mean 262.2 against 296.1 ps),
so its output arcs start earlier and its hold arcs need less. ``hclk`` arrives about 4 ps after
``clk``. ``clk`` to ``fill_ready`` leaves 472 ps of the period to the chip at the slow corner,
91 ps more than A0's views, and within the fill port's budget in sign-off. Close the fill source's
and the AHB master's hold against these views, not against A0's.

Fed from bumps, B0 needs a column on every M9 pair, as A0 does: 16 pads per rail in a checkerboard
of 20.5 x 27.84 um from (5.76, 9.54) um, eight feed points 1.8 um apart on the strap under each
pad, which gives 2.74% on VDD and 2.56% on VSS at the SRAM power that sign-off counts. The base
feed of six pads per rail gives 6.59% on VDD and fails. These figures come from
``scripts/ir_probe.py`` with the sign-off command's ir check on the release 1.7 layout, as the run
record "IR drop fed from bumps" describes.

The registers are A1's, and ``ID`` reads 0x434D0105 on B0 as on A0 and A1. Software tells B0
apart from A0 and A1 by the chip's own revision register, which the die's mask set gives, not by
the block. B0's ``MODE`` behaves as A1's.

Metal-only revision B1
----------------------

``comal_mxu_b1`` is B0 with two more roundings per tile, down and up, made in metal alone from B0's
final routed database with B0's spare cells. Its footprint is B0's. The die, core, macro places,
ports and pins (in place, layer and shape) are unchanged, and so are the clocks, modes, port
budgets, scan chains and constraints, with ``clk`` at 909 ps and ``hclk`` at 2,000 ps. A chip
therefore takes B1 in B0's place with no change to its floorplan. B1's base layers (devices, gates
and contacts) equal B0's, so a die moves from B0 to B1 with new masks for M2 to M5 and V1 to V4
alone, eight in all, and M1, M6 to M9 and V5 to V8 stay as B0's. Its views in ``views/`` are
``comal_mxu_b1.lef``, ``comal_mxu_b1_slow.lib`` and so on, and describe the cell ``comal_mxu``, as
B0's do. Its SPEF views are extracted as sign-off extracts them.

The pins equal B0's, and the clock tree is B0's, which sign-off's frozen check holds. The timing
arcs are B0's except where the new paths move them. The register file decodes one more address
and returns one more register on ``hrdata``, and the new wiring lands beside the drain and the
register file, so close the AHB master's and the fill source's timing against B1's own views.

.. list-table:: Arcs of B1's views against B0's (ps), slow corner
   :header-rows: 1

   * - Arc
     - B0
     - B1
   * - ``fill_data[0]`` hold
     - 181.68
     - 181.70
   * - ``clk`` to ``res_valid``
     - 385.81
     - 385.97
   * - ``haddr[2]`` hold
     - 206.46
     - 191.08
   * - ``hready`` hold
     - 209.33
     - 206.95
   * - ``hclk`` to ``hrdata[0]``
     - 382.95
     - 384.76

Each figure is the greater of the rise and fall values at the first index of its table in the
slow Liberty view (no transition at either pin and the least load), which is the value that
``scripts/read_views.tcl`` reads through an unloaded instance.

Read as chip integration reads them (``scripts/read_views.tcl``), B1's views give +28.9 ps of worst
setup slack in ``func`` at the slow corner and +6.5 ps of hold at the fast corner, and every view
reads clean. Its clock figures from the skew check are B0's to within 0.1 ps for ``clk``, with
61.2, 50.0 and 44.8 ps of skew with the SRAM pins at the slow, typical and fast corners, and its
``hclk`` mean is 267.1 ps at the slow corner, 0.6 ps later than B0's. Its grid and bump feed are
B0's.

Telling B1 from B0
~~~~~~~~~~~~~~~~~~

The ports and every register of B0 are the same on B1, and ``ID`` reads 0x434D0105 on both. B1
adds one register, ``DIRECTED`` at 0x01C, whose bits ``ENABLE`` (bit 0) and ``UP`` (bit 1) read
back as written and which ``hresetn`` clears (section "Registers" of the interface description).
On B0, 0x01C is not listed, so a write there is ignored with an OKAY response and a read returns 0.
Software tells the two apart by the chip's own revision register, not by the block's ``ID``,
which reads the same on both. Where it must ask the block, it can write 0x00000002 to 0x01C and
read it back. B1 returns 0x00000002 and B0 returns 0. With ``ENABLE`` at 0 the write changes the
rounding of no tile on either level, and a write of 0 afterwards leaves ``DIRECTED`` as a fabric
reset does. A tile queued with ``DIRECTED`` at 0, the value after every fabric reset, gives the
same results on both, whatever ``MODE`` holds.

Timing and power views
----------------------

The Liberty views are timing models of ``func``, one for each corner, with arcs against ``clk``
and ``hclk`` that contain the clock trees. They carry no derate, so apply your on-chip-variation
derate to the block's arcs as you do to any cell.

Release 1.0's Liberty views were written without the block's wire parasitics, so their arcs
count cell delays and pin loads alone. Do not close chip paths to and from a release 1.0 block
against them. Time the block flat from the netlist, the SDC view and the SPEF instead, or take
the arcs below, which come from views written with the wires from the same layout. Those views
were written from the release 1.7 layout as the run record "Timing and power of the hand-off
views against sign-off" describes, with each corner's SPEF read back before the timing model.

.. list-table:: Release 1.0 arcs (ps) of the release 1.7 layout, committed views and with the
   wires, read by ``scripts/read_views.tcl``
   :header-rows: 1

   * - Arc
     - Slow, committed
     - Slow, with wires
     - Fast, committed
     - Fast, with wires
   * - ``fill_data[0]`` setup
     - -0.38
     - -41.27
     - -10.36
     - -37.44
   * - ``fill_data[0]`` hold
     - 75.39
     - 122.90
     - 52.21
     - 84.24
   * - ``res_ready`` setup
     - 161.58
     - 180.17
     - 81.64
     - 89.43
   * - ``clk`` to ``fill_ready``
     - 287.28
     - 381.42
     - 159.99
     - 214.93
   * - ``clk`` to ``res_valid``
     - 263.17
     - 374.43
     - 145.77
     - 207.42
   * - ``hclk`` to ``hrdata[0]``
     - 149.23
     - 163.94
     - 81.95
     - 89.29

With the wires, ``fill_ready`` still leaves the chip 730 of the 1,111 ps at the slow corner,
against a budget of 445 ps, and every other port budget holds as well. The dense level's views
are written with the wires.

The hand-off SPEF comes from the router's own extraction, and the Liberty views are written from
it. Sign-off extracts the block afresh with OpenRCX, which finds about 12% less wire
capacitance. A flat timing with the hand-off SPEF is therefore a few picoseconds pessimistic on
setup. For release 1.0, the worst path in ``func`` at the slow corner has 139.3 ps of setup
slack with the hand-off SPEF and 147.7 ps at sign-off, and read with sign-off's parasitics the
SDC view gives sign-off's setup and hold figures exactly. The SDC views refer every port to one
register, where sign-off picks the register nearest the mean clock arrival at each corner. At the
fast corner you read 0.3 ps more hold slack than sign-off with the hand-off SPEF (9.0 against
8.7 ps), so keep 1 ps of hold margin there. The dense level's figures are in its section.

The Liberty views carry no power data. Take the block's power view from the power reports in
the hand-off folder, which give the idle, half-load and sustained workloads at the typical
corner, and from the figures below for the other corners. They are the power of the sustained
workload at the 1.111 ns clk period, with the hand-off SPEF, on release 1.0's layout of release
1.7. The SRAMs
have one typical view, which serves every corner, so their figures do not change with the
corner. The specification's estimate of 2.0 mW per 256x64 and 2.5 mW per 128x64 (18 mW in all)
comes on top of the SRAM figures, as the section "Estimates" explains.

.. list-table:: Power of the sustained workload (mW), release 1.0, ``scripts/corner_power.tcl``
   :header-rows: 1

   * - Corner
     - Cells, leakage
     - Cells, total
     - SRAMs, leakage
     - SRAMs, total
     - Block
   * - slow (SS, 0.63 V, 100 C)
     - 0.565
     - 21.57
     - 1.031
     - 30.12
     - 51.70
   * - typical (TT, 0.70 V, 25 C)
     - 0.059
     - 25.75
     - 1.031
     - 30.12
     - 55.88
   * - fast (FF, 0.77 V, 0 C)
     - 0.032
     - 33.81
     - 1.031
     - 30.12
     - 63.94

The dense level draws 0.01 to 0.03 mW more, from its longer wires (``make LEVEL=comal_mxu_dense
corner-power`` on its layout of release 1.7):

.. list-table:: Power of the sustained workload (mW), dense level
   :header-rows: 1

   * - Corner
     - Cells, leakage
     - Cells, total
     - SRAMs, leakage
     - SRAMs, total
     - Block
   * - slow
     - 0.560
     - 21.59
     - 1.031
     - 30.12
     - 51.71
   * - typical
     - 0.059
     - 25.77
     - 1.031
     - 30.12
     - 55.89
   * - fast
     - 0.032
     - 33.84
     - 1.031
     - 30.12
     - 63.97

Estimates
---------

The SRAMs have one timing view, at the typical corner, which serves every corner with a 10%
derate, and their power is the specification's estimate of 2.0 mW per 256x64 and 2.5 mW per
128x64 at full rate. These figures rest on one or both and will change with real SRAM views:

* Every timing figure on a path that starts or ends at an SRAM, at every corner. This includes
  the block's setup and hold slacks wherever such a path is the worst, and the minimum period
  in the Liberty views.
* The clk latency and skew figures above, which include the 12 SRAM clock pins at their
  typical-view capacitance.
* Every IR-drop figure above, at both feeds.
* The block's total power (73.5 mW) and the SRAM rows of the power reports. The two power
  ratios leave SRAM power out and do not rest on it.
