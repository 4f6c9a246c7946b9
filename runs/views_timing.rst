Timing and power of the hand-off views against sign-off
========================================================

Comal-MXU is handed to chip integration as a flat hard macro with a Liberty view per corner, an SDC
view per mode, the final netlist and a SPEF per corner. Read as chip integration reads them
(``scripts/read_views.tcl``), the views gave +113.86 ps of setup slack for ``clk`` in ``func`` at
the slow corner, where the release 1.0 sign-off gave +122.21 ps (``setup_slack_func_SS_ns`` =
0.122209 in ``build/signoff/comal_mxu/report.json``). This run traced that difference on the
release 1.0 layout in ``build/comal_mxu`` and worked out the power figures that the Liberty views
lack. Nothing was rebuilt. Every timing session read one corner with 4 threads.

Commands
--------

The two numbers, from the repository with the project's own script::

    READ_VIEWS_STEP="sdc func slow" openroad -no_init -no_splash -threads 4 -exit scripts/read_views.tcl
    # worst slack max 113.86, worst slack min 27.72

    # the same step against sign-off's extraction (links named comal_mxu_slow.spef and so on
    # to build/signoff/comal_mxu/parasitics/SS.spef, TT.spef and FF.spef)
    READ_VIEWS_STEP="sdc func slow" SPEF_STEM=/var/cache/comal_mxu/views_trace/signoff_spef/comal_mxu \
      openroad -no_init -no_splash -threads 4 -exit scripts/read_views.tcl
    # worst slack max 122.21, worst slack min 27.49

The second command gives sign-off's setup and hold figures of ``func`` at the slow corner to the
last digit (0.122209 and 0.027486 ns). For a derivative level, point ``NETLIST``, ``SPEF_STEM``
and ``VIEWS_DIR`` at its own files.

The settings were then changed one at a time in scratch OpenROAD sessions (one script under
``/var/cache/comal_mxu/views_trace``). Each session read either the hand-off netlist or sign-off's
database, either the layout's slow libraries or sign-off's list (with the RVT libraries and its
copies of the SEQ libraries), either the SDC view or ``sdc/comal_mxu_func.sdc`` with propagated
clocks, and either SPEF.

.. list-table:: Worst setup and hold slack of ``func``, slow corner (ps)
   :header-rows: 1

   * - Design, libraries, constraints
     - SPEF
     - Setup
     - Hold
   * - netlist, layout libraries, SDC view (as the views are read)
     - hand-off
     - 113.86
     - 27.72
   * - database, sign-off libraries, project SDC (as sign-off times)
     - sign-off
     - 122.21
     - 27.49
   * - netlist, layout libraries, SDC view
     - sign-off
     - 122.21
     - 27.49
   * - database, sign-off libraries, project SDC
     - hand-off
     - 113.86
     - 27.72
   * - netlist, sign-off libraries, project SDC
     - hand-off
     - 113.86
     - 27.72
   * - netlist, layout libraries, SDC view
     - sign-off's extraction without cut resistance
     - 123.69
     - 27.52

The worst paths
---------------

Both setups report the same worst path, from ``u_drain.u_convert.magnitude[70]$_DFFE_PP_`` to
``u_drain.u_convert.normal_sticky$_DFFE_PP_``, through the same 26 cells and the same clock gate
(``g_gate[12]``). A few stages (load in fF, delay in ps; views left, sign-off right)::

    clkbuf_leaf_3_clk/Y          19.46  20.11    52.66  53.45
    magnitude[70]/QN              1.99   1.84    71.77  70.56
    _083767_/Y (OR2x6, 49 loads) 28.53  28.13    54.92  54.59
    rebuffer393/Y                28.56  27.95    51.11  50.60
    _084348_/Y (AO32x1)           1.71   1.61    40.98  40.37
    data arrival time                         1162.87 1155.26
    clock reconvergence pessimism              28.68   28.82
    library setup time                        -17.51  -17.71
    slack                                     113.86  122.21

.. list-table:: Where the 8.35 ps go (ps, views minus sign-off)
   :header-rows: 1

   * - Part of the path
     - Views
     - Sign-off
     - Difference
   * - Launch clock, port to register
     - 221.15
     - 222.16
     - -1.01
   * - Data, clock pin to D
     - 941.72
     - 933.10
     - +8.62
   * - Capture clock
     - 1,298.56
     - 1,299.37
     - -0.81
   * - Clock reconvergence pessimism removed
     - 28.68
     - 28.82
     - -0.14
   * - Setup time
     - 17.51
     - 17.71
     - -0.20
   * - Slack
     - 113.86
     - 122.21
     - -8.35

Each of the 27 data stages, clock-to-output included, is 0.04 to 1.21 ps slower in the views, since every data net carries
more capacitance. The clock nets carry a little less, so the clock arrives about 1 ps earlier.

Cause
-----

The parasitics make the whole difference. With the SPEF swapped, each setup gives the other's
figures exactly, setup and hold alike. The hand-off SPEF is written by the router's own
extraction in the rule for the views (``flow/comal_mxu/views.tcl``). Sign-off extracts afresh with
OpenRCX, the same rules file (``rcx_patterns.rules``) and cut resistances set on V1 to V9 (17.2,
11.8, 8.2 and 6.3 ohm). Net by net, over the 54,832 nets in both files:

.. list-table:: Hand-off SPEF against sign-off's (sums over all nets)
   :header-rows: 1

   * - Quantity
     - Hand-off
     - Sign-off
     - Ratio
   * - Total capacitance
     - 35.45 pF
     - 31.68 pF
     - 1.119 (median net 1.153)
   * - Grounded capacitance
     - 31.17 pF
     - 19.58 pF
     - 1.592
   * - Coupling capacitance
     - 4.28 pF
     - 12.10 pF
     - 0.354
   * - Resistance
     - 13.66 Mohm
     - 13.95 Mohm
     - 0.979

The router's extraction finds 12% more capacitance and grounds most of the coupling. Its
resistance includes the vias and is within 2% of sign-off's. Without the cut resistances,
OpenRCX gives 43% of sign-off's resistance and 123.69 ps, so sign-off's via resistance costs this
path 1.5 ps. The views are therefore about 8 ps pessimistic on setup at the slow corner, as long
as the hand-off SPEF is used.

The other candidates make no difference on this path, each shown by the sessions above:

* Derates. The SDC view carries ``set_timing_derate -early 0.95`` and ``-late 1.05`` (cell and net
  delays, as ``write_sdc`` writes them) and sign-off applies the same 5%.
* Derate of the SRAMs. The SDC view carries 0.90 and 1.10 on both SRAM library cells, and they
  read without a warning. The worst path through an SRAM output (``g_rmw[1].u_rmw.u_high.u_macro``,
  ``rclk`` to ``rdata_out[26]`` 239.80 ps) gave 723.09 ps of setup slack in both setups with the same
  SPEF, and the worst hold into an SRAM 81.72 ps in both.
* Clock reconvergence pessimism removal is on in both sessions (28.68 and 28.82 ps on the path,
  the 0.14 ps coming from the clock nets' parasitics).
* Uncertainty is 33 ps for setup in both.
* Driving cell and load. Both set ``BUFx4_ASAP7_75t_L`` on every input, ``clk`` included, and 5 fF
  on every output.
* Libraries. Sign-off's list adds the RVT libraries, which the netlist does not use, and SEQ
  copies that differ in the ``when`` of the clock gate's arcs; with the same SPEF they gave the
  same slack as the layout's libraries.
* Netlist against sign-off's database: the same slack with the same SPEF.

At the fast corner a second, smaller difference remains with sign-off's SPEF read: 349.65 ps
setup and 9.14 ps hold against sign-off's 352.41 and 8.27 ps. Both worst paths there are port
paths (``rst_n`` for setup, ``scan_in[12]`` for hold). The SDC view gives every port one
``-reference_pin`` (``u_array.g_row[3].g_column[4].u_pe.even_value[10]$_DFFE_PP_/CLK``), while the
project SDC picks the register nearest the mean clock arrival at each corner
(``g_rmw[0].u_rmw.entry[155]$_DFFE_PP_/CLK`` at the fast corner). That is the likely cause; it was
not confirmed by a session of its own.

The Liberty views are timed without the block's wires
------------------------------------------------------

The rule for the views extracts and writes the SPEF, and then writes the timing model in the
same session without reading the SPEF back. The router's timer sees no wire parasitics at that
point, so every arc of the committed Liberty views counts cell delays and pin loads alone. The
arcs also carry no derate. Timed flat from the hand-off netlist with the views' constraints, no
SPEF and no derate, ``clk`` to ``res_valid`` took 261.88 ps (rise) and 259.93 ps (fall) at zero
load. The slow view gives 262.07 and 260.16 ps. The same path with the hand-off SPEF and without
derate took 345.87 ps, and with sign-off's SPEF and the 5% derate 361.78 ps.

A scratch copy of the rule's script with ``read_spef`` between ``write_spef`` and
``write_timing_model`` wrote views that ``scripts/read_views.tcl`` reads as follows (its Liberty
step, with the committed LEF and SDC views beside them):

.. list-table:: Liberty arcs (ps), committed views and views written with the wires read back
   :header-rows: 1

   * - Arc
     - Slow, committed
     - Slow, with wires
     - Fast, committed
     - Fast, with wires
   * - ``fill_data[0]`` setup
     - 8.65
     - -27.17
     - -5.75
     - -28.63
   * - ``fill_data[0]`` hold
     - 69.48
     - 112.73
     - 49.11
     - 77.22
   * - ``res_ready`` setup
     - 190.30
     - 211.57
     - 103.27
     - 125.39
   * - ``clk`` to ``fill_ready``
     - 316.13
     - 437.79
     - 175.76
     - 241.35
   * - ``clk`` to ``res_valid``
     - 262.07
     - 346.10
     - 145.28
     - 195.05
   * - ``clk`` to ``res_valid``, early
     - 236.80
     - 320.63
     - 134.17
     - 183.18
   * - ``hclk`` to ``hrdata[0]``
     - 149.58
     - 166.12
     - 82.13
     - 90.60

The views with wires still meet every port budget of the specification at the slow corner
(``fill_ready`` leaves the chip 673 of 1,111 ps against a budget of 445). The committed views are
optimistic by up to 122 ps on clock-to-output and by up to 43 ps on input hold, so a chip timed
with them can miss hold at the block's inputs. The change is one line in
``flow/comal_mxu/views.tcl``, a ``read_spef`` of the corner's SPEF after the ``write_spef``. In
the scratch views it left the SPEF files byte for byte as they were and kept the 386 pins and
736 timing groups of each Liberty view. The arc values changed, and so did some input slew
limits (317.25 ps in place of 320 ps at the slow corner) and with them the table indexes, so
each view has a table template for most tables (863 in place of 13 at the slow corner).

Release 1.0's views stay as released, because a chip has integrated them, and the rebuilt check
holds them equal to the build. The rule reads the SPEF back only where the level's settings ask
for it, which the dense level's do, and the integration notes give the 1.0 arcs with the wires
from the table above.

Power per corner
----------------

The Liberty views carry no power data, since the router's model writer has no power groups.
Leakage could be added to them in ``scripts/handoff.py`` as one ``cell_leakage_power`` line per
view (in the views' unit of 1 pW), which changes nothing else in them. It would make the views
depend on a power run at every corner, which takes 10 minutes, so the figures below go into the
integration notes instead.

``scripts/corner_power.tcl`` computes them the way the power-ratio check does
(``flow/comal_mxu/power.tcl``): the final DEF, ``sdc/comal_mxu_func.sdc`` with propagated clocks,
the hand-off SPEF of the corner, and the activity of the sustained workload
(``build/comal_mxu/power/full/pins.saif``, 100% of 217,182 pins annotated), one corner a session.
It compares the typical total with the power-ratio check's and stops if they differ by more
than 0.1%::

    POWER_OUT=/var/cache/comal_mxu/views_trace/power openroad -no_init -no_splash -exit scripts/corner_power.tcl

.. list-table:: Power of the sustained workload (mW), ``scripts/corner_power.tcl`` on the release 1.0 layout
   :header-rows: 1

   * - Corner
     - Cells, leakage
     - Cells, total
     - SRAMs, leakage
     - SRAMs, total
     - Block
   * - slow (SS, 0.63 V, 100 C)
     - 0.561
     - 21.45
     - 1.031
     - 30.12
     - 51.57
   * - typical (TT, 0.70 V, 25 C)
     - 0.059
     - 25.61
     - 1.031
     - 30.12
     - 55.73
   * - fast (FF, 0.77 V, 0 C)
     - 0.032
     - 33.64
     - 1.031
     - 30.12
     - 63.76

The three sessions took 192, 222 and 202 s. The typical figures equal those of the power-ratio
check (``build/comal_mxu/power/full/figures.txt``) to the last digit.

The SRAM models have one typical view, which serves every corner, so their figures do not change
with the corner. The release 1.0 sign-off reports 73.34 mW at the typical corner, of which
48.15 mW is SRAM power. That SRAM figure is the SRAM Liberty power plus the specification's
estimate of 2.0 mW per 256x64 and 2.5 mW per 128x64 (18 mW for the eight SRAMs). Its
standard-cell power, 25.18 mW, comes from its own workload run and was not compared further.

Given a missing activity file, the script stopped before any session and exited 1::

    corner_power: FAIL: no file /var/cache/comal_mxu/views_trace/no_such.saif

The dense level
---------------

The same comparison on the dense level's committed views, at the slow corner in ``func``, with
``LEVEL=comal_mxu_dense``: the hand-off SPEF gave 134.62 ps of setup and 14.01 ps of hold slack,
and sign-off's SPEF of the release 1.1 run (``SS.spef``) gave 141.50 and 17.55 ps, the sign-off
figures (``setup_slack_func_SS_ns`` 0.141499, ``hold_slack_func_SS_ns`` 0.017551). The
difference again comes from the parasitics alone. The dense views are written with the wires.

What was not checked
--------------------

* Only ``func`` at the slow corner was traced in full. The fast-corner difference is put down to
  the reference pins from the SDC text alone, and ``shift`` and the typical corner were not
  compared.
* Only the worst path and the worst SRAM paths were compared stage by stage. No endpoint-by-endpoint
  comparison of the two SPEF files was made.
* Which of the router's extraction settings raises the capacitance was not looked into. Sign-off's
  extraction is the reference.
* The views with wires were written in scratch and read by ``scripts/read_views.tcl`` in its
  Liberty step only. They are not committed, no chip was timed with them, and their arcs were not
  compared with a timing on sign-off's extraction.
* The 14 ps between the committed ``clk`` to ``fill_ready`` arc (316.13 ps) and the flat timing
  without wires and derate (330.07 ps) was not traced. ``res_valid`` agreed within 0.2 ps.
* Power was computed with the hand-off SPEF, as the power-ratio check does, and not with
  sign-off's extraction. Glitch power is not counted.
