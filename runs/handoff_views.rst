Reading the hand-off views of commit 9ebb427
============================================

Comal-MXU goes to chip integration as one flat hard macro. Its text views are committed in
``views/``: the LEF abstract, a Liberty view for each of the slow, typical and fast corners, and
an SDC file for each of the ``func`` and ``shift`` modes. The final netlist and the SPEF of each
corner stay in ``build/comal_mxu/handoff``. This run read the views of commit 9ebb427 once, the
way chip integration reads them, with ``scripts/read_views.tcl`` in OpenROAD. The views in
``views/`` are byte for byte those of the hand-off folder, whose manifest names commit 24142d7.
That commit changes only the Makefile, and the netlist and SPEF hashes matched the manifest.

You run the script from the repository with::

    openroad -no_init -no_splash -exit scripts/read_views.tcl

``VIEWS_DIR``, ``NETLIST``, ``SPEF_STEM``, ``PLATFORM_DIR``, ``WORK_DIR`` and ``THREADS`` (4 by
default) point it elsewhere. Each step runs in a fresh session. The first lists the netlist's
ports and writes a chip netlist with one instance of the block. The LEF step places that instance
and the Liberty step times it. Then each mode's SDC is read against the final netlist with each
corner's cell libraries and SPEF. The script stops with a PASS or FAIL line and exits non-zero on
any failure.

Result
------

The first run on the views of commit 9ebb427 took 235 s and ended in FAIL. The LEF and the three
Liberty views read cleanly. Both SDC views read cleanly with the slow cell libraries and fail
with the typical or fast ones::

    lef: macro comal_mxu, class BLOCK, 174.528 x 116.370 um, origin 0 0
    lef: west edge: M4 75, M6 55 (y = 47.2 to 69.1 um)
    lef: east edge: M4 83, M6 47 (y = 40.1 to 75.4 um)
    lef: south edge: M5 90 (x = 50.7 to 140.1 um)
    lef: north edge: M5 34 (x = 52.4 to 138.3 um)
    lef: obstructions cover the outline on M1, M2, M3, M4, M5, M6, M7, M8, M9
    liberty: fill_data[0] setup             8.65    -2.80    -5.75  chip 1102 of 1111, budget 400
    liberty: clk to res_valid             262.07   186.85   145.28  chip 849 of 1111, budget 445
    sdc func slow: read without a warning or error
    sdc func fast: FAIL [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.
    sdc func fast: FAIL error: Error: comal_mxu_func.sdc, 977 STA-0115
    read_views: FAIL (sdc func typical, sdc func fast, sdc shift typical, sdc shift fast)

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - View
     - What was read
     - Result
   * - ``comal_mxu.lef``
     - Class BLOCK, size equal to the die, origin 0 0. Each of the 384 netlist ports has one pin
       of the same direction, on the edge of its group and on M4 or M6 (west, east) or M5 (south,
       north). VDD and VSS have shapes on M8 and M9 only. Obstructions cover the outline on M1 to
       M9. One instance was placed in a chip netlist at (20, 10) um and its pins checked again.
     - pass, with the counts and spans of the integration notes
   * - ``comal_mxu_{slow,typical,fast}.lib``
     - Each corner in OpenSTA. ``clk`` and ``hclk`` are clock pins (1.162, 1.252 and 1.392 fF).
       Every input has setup and hold arcs and every output a clock-to-output arc from its own
       clock, except 16 inputs listed below. Arc values were read through the placed instance.
     - pass
   * - ``comal_mxu_func.sdc``
     - Final netlist, each corner's cell libraries and SPEF, worst slack and ``check_setup``
     - pass with slow libraries, FAIL with typical and fast
   * - ``comal_mxu_shift.sdc``
     - As for ``func``
     - pass with slow libraries, FAIL with typical and fast

The 16 inputs without timing arcs are ``haddr[1:0]``, ``htrans[0]``, ``hwdata[7:4]``,
``hwdata[15:9]`` and ``hwdata[31:30]``. They drive nothing in the final netlist, so a chip
timer finds no check at these pins. This is expected for the undecoded AHB inputs.

SDC views tied to the slow library
----------------------------------

Every one of the 204 ``set_driving_cell`` lines in each SDC view names the library
``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``, the slow corner's. In a session that holds only the
typical or fast cell libraries, the read stops at the first of them (line 977 in ``func``, 965
in ``shift``). The driving cells, loads, case analysis and derates after that line are then not
applied. Sign-off and the layout flow load the slow and fast libraries together, so they never
see this. A chip team that times hold at the fast corner, or power at the typical corner, in a
session of its own will.

A copy of the views with only ``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120`` taken out of
those lines passed every step in 317 s. The rule that writes the SDC views
(flow/comal_mxu/constraints.tcl) now drops the library name from every ``set_driving_cell``
line, and ``make views`` wrote the views again from the same layout. Only those 204 lines of
each SDC view changed. The script then passed every step on the committed views::

    constraints: wrote build/comal_mxu/final/comal_mxu_func.sdc, 204 input drivers without their library
    read_views: sdc func fast      PASS     53 s
    read_views: sdc shift typical  PASS     47 s
    read_views: PASS, every view read

The run took 298 s, with the worst slacks of the table below in every session.

.. list-table:: Worst slack (ps) against the hand-off SPEF, each corner in its own session
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``func``
     - +113.86
     - +27.72
     - +289.88
     - +15.23
     - +347.72
     - +9.22
   * - ``shift``
     - +5,538.08
     - +27.72
     - +5,653.03
     - +15.23
     - +5,714.03
     - +9.22

The figures are those of the views as corrected, the same in the corrected copy. ``check_setup`` reported nothing in any session, and the SPEF files read without
a warning. The sign-off record of 9ebb427 gives +122.2 ps of setup slack at the slow corner and
+8.3 ps of hold slack at the fast corner. Sign-off extracts and times the block on its own, and
the 8.3 ps difference at the slow corner was not traced.

Bad inputs
----------

A copy of the views with three faults, one in the LEF, one in the slow Liberty view and one in
the ``func`` SDC, made the script fail in the step that reads each of them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - What the script printed
   * - ``fill_data[0]`` moved to the north edge of the LEF, on M5
     - ``lef: FAIL fill_data[0] on the north edge, wanted west``
   * - The setup arc of ``fill_valid`` in the slow Liberty made relative to ``hclk``
     - ``liberty: FAIL slow: fill_valid has setup arcs from 'hclk', wanted clk``, and the
       reader's own STA-1111 warnings about the corners
   * - ``fill_data[0]`` spelt ``fill_dat[0]`` in the ``func`` SDC
     - ``sdc func slow: FAIL [WARNING STA-0366] port 'fill_dat[0]' not found.`` and
       ``check_setup`` on the missing input delay of ``fill_data[0]``

Not read
--------

* The GDS was not opened by any chip tool. Only sign-off's DRC and LVS have read it.
* The SPEF files were read only through the timer, with no check of their own.
* There is no shift-mode Liberty view. ``scan_en`` and ``scan_mode`` have no arcs in the
  ``func`` views, so you time scan at the chip level with the shift SDC, the netlist and the
  SPEF.
* The Liberty views carry no power data and the LEF carries no antenna data for the pins, so
  chip-level power and antenna checks get nothing from them. This was seen in the text and not
  tried in a chip tool.
* The early clock-to-output arcs stand in groups with an ``sdf_cond``. OpenSTA reads them as
  extra arcs (236.80 ps early against 262.07 ps late for ``res_valid`` at the slow corner), and
  no other reader was tried.
* No chip was routed or given a power grid against the abstract. The supply pins end about 2.15 um
  inside the outline under the M8 and M9 obstructions, and whether a chip grid reaches them was
  not tried.
* The Liberty pulse-width and minimum-period arcs were not checked.
