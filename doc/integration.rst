Comal-MXU integration notes
===========================

Comal-MXU is delivered as one flat ASAP7 hard macro, ``comal_mxu``. It holds an array of 8 x 5
processing elements, eight SRAM macros and about 52,600 placed cells, and runs its core on
``clk`` at 900 MHz and its AHB-Lite slave on ``hclk`` at 500 MHz. The test chip carries one
instance. Unless a figure names another run, it comes from the layout run at commit 79c1c49, which later runs rebuilt unchanged up to
release 1.0, and
the checks made on that layout.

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
     - 197.0 to 220.2 ps
     - 208.9 ps
     - 23.2 ps
     - 64.9 ps
     - 1.162 fF
   * - typical (TT, 0.70 V, 25 C)
     - 147.7 to 161.2 ps
     - 154.4 ps
     - 13.5 ps
     - 48.3 ps
     - 1.252 fF
   * - fast (FF, 0.77 V, 0 C)
     - 118.5 to 131.8 ps
     - 123.7 ps
     - 13.2 ps
     - 38.9 ps
     - 1.392 fF

The clk figures come from the skew check of the layout run at commit 79c1c49, over 8,680
register clock pins and 12 SRAM clock pins with the extracted parasitics of each corner. The
hclk figures are the mean arrival at the ``u_regs`` registers in the timing sign-off run at
commit 79c1c49. The pin capacitances are those of the block's Liberty view at each corner.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active-low synchronous resets. The block has no
reset synchronizer, so the chip's reset controller must release each one synchronously to its
own clock, as AHB requires of HRESETn. Both are timed inputs.

At power-up, hold both resets low together for at least 8 ``hclk`` cycles with both clocks
running. After that either reset can be applied alone, in any traffic, and can be as short as
one cycle of its clock. Keep both clocks running while either reset is low and until
``FLUSHING`` reads 0, because the descriptor queue is emptied by a request and acknowledge
handshake across the two clocks.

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

After both resets have ended, ``DESC`` writes get ERROR until ``FLUSHING`` reads 0, which takes
at most 20 ``hclk`` cycles. The Resets section of the Comal-MXU interface gives the full
behaviour at the ports and registers.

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
SDC views name these registers (``u_array.g_row[3].g_column[4].u_pe.even_value[10]`` for clk and
``u_regs.hrdata[10]`` for hclk). The registers at the ports lie within 12.0 ps of the mean at the
slow corner.

This means that the budget starts at the clock pin's edge plus the block's mean
insertion delay, 208.9 ps for clk at the slow corner. Clock the chip registers that launch into
and capture from these ports at that time, and the budgets above hold as they stand. If they
are clocked at the pin's edge instead, an input path gains the insertion delay for setup and
loses it for hold, and an output path loses it for setup. Timing the block through its Liberty
view takes care of this, because its arcs already contain the insertion delay.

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

The 8,845 scan flops therefore load in 579 shift cycles. These are the chains of the layout run
at commit 79c1c49, and a shift simulation through all 16 of them passed in its checks.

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
slow corner hclk reaches its registers about 145 ps before clk reaches its own, so the paths
from hclk into clk needed hold repair. The ECO stage of the layout run at commit 79c1c49
repaired 89.4 ps of shift-mode hold misses there with 220 buffers. The constraints take the
edges at the two clock pins to be simultaneous, so any skew between them at the pins is not
covered.

``scan_en`` is an ordinary timed input in ``shift``, with 4 ns (40% of the period) against clk.
Its tree to every scan flop and clock gate and the capture that follows the last shift are
therefore timed, at the shift period only. Capture at the functional clock rate is not
constrained. ``scan_en`` presents 2.70 fF at the slow corner.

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

Feed the M9 pins densely, along their whole length if you can. The drop depends on the feed and
on the SRAM power, which is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Feed
     - SRAM power assumed
     - VDD / VSS drop
     - Run
   * - Every M9 pin shape
     - 48.2 mW in all, the SRAM Liberty power (30.1 mW) plus 2.0 mW per 256x64 and 2.5 mW per
       128x64 (73.3 mW for the block)
     - 2.10% (14.7 mV) / 1.98%
     - sign-off run at commit 9ebb427
   * - Eight bumps per rail, 16 um pads about 52 um apart
     - 18 mW in all, 2.0 mW per 256x64 and 2.5 mW per 128x64 (43.6 mW for the block)
     - 1.85% / 1.73%
     - grid probe on the layout of commit 2be52f3
   * - Eight bumps per rail, as above
     - 48.2 mW, as sign-off counts it (73.3 mW for the block)
     - 4.80% / 3.91%
     - grid probe on the layout of commit 2be52f3

A bump feed of that pitch is therefore over the block's 3% when the SRAM power is counted as
sign-off counts it. The worst point is at the south-east RMW SRAM (``g_rmw[1].u_rmw.u_high``).
The run record "Power grid: DRC and IR drop" gives the details.

With the clock running and no tile queued, standard-cell power must be at most 12% of full
load, and a half-row tile (M = 4) must draw at most 60% of it. At the typical corner the
power check on the layout of commit 9ebb427 measured 25.61 mW of standard-cell power at full
load, 55.74% of it at half load and 4.46% at idle. The chip does not need to stop ``clk`` to reach the idle
figure.

SRAMs in the GDS
----------------

The GDS holds the routed block as the cell ``comal_mxu``. It contains every wire and via of the
routed database, the pin shapes and labels of every port, the die outline on layer 235/0, and
the layouts of the 126 standard cells that the block uses, merged from the kit's LVT and SLVT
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
* The block's total power (73.3 mW) and the SRAM rows of the power reports. The two power
  ratios leave SRAM power out and do not rest on it.
