Runs
====

Each row is one run of the flow or of the sign-off command. A record explains every run that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - COLS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - 5fab44a
     - 4
     - placement
     - +108.5
     - 0
     - -10.1 (before the tree)
     - not routed
     - not routed
     - 10,027
     - first_placement.rst
   * - trial clock tree
     - 5fab44a
     - 4
     - clock tree, hold repair
     - +0.5
     - not recorded
     - -42.7
     - not routed
     - not routed
     - not recorded
     - column_count.rst
   * - first route
     - ce3a578
     - 5
     - routed, GDS
     - +136.7
     - 0
     - +8.8
     - 0
     - 0 (router); 92 in the kit deck
     - 7,504.4
     - first_route.rst, signoff_first.rst
   * - power ratios
     - 88873b7
     - 5
     - routed, power check
     - +143.4 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 92 in the kit deck
     - 7,504.4
     - power_ratios.rst
   * - release
     - 2be52f3
     - 5
     - routed, GDS, SIGNOFF PASS
     - +147.1 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,502.2
     - grid_drc_ir.rst, signoff_release.rst
   * - ECO stage, scan enable timed in shift
     - 79c1c49
     - 5
     - routed, ECO, timing sign-off
     - +113.1 (layout); +122.2 (sign-off)
     - 0
     - -89.4 in shift before the ECO stage, +8.3 (sign-off) after
     - 0
     - 0 (router)
     - 7,509.3
     - eco_stage.rst
   * - sign-off record
     - 9ebb427
     - 5
     - routed, GDS, hand-off views, SIGNOFF PASS
     - +122.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,509.3
     - signoff.csv
   * - release 1.0
     - 5ba4fb5
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars and faults
     - +122.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,509.3
     - signoff_release_1_0.rst
   * - dense level, first layout
     - 4bdf9a3
     - 5
     - routed, partial sign-off: ir failed (VDD 3.09%)
     - +141.5 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (router)
     - 7,498.1
     - dense_outline.rst
   * - dense level, eight M9 pairs
     - 8e442ef
     - 5
     - routed, sign-off ir and grid checks only
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - 7,498.1
     - dense_outline.rst
   * - dense level, sign-off record
     - layout of 8e442ef, recorded at ca7442b
     - 5
     - routed, GDS, hand-off views, SIGNOFF PASS
     - +141.5 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,498.1
     - signoff.csv
   * - release 1.1, both levels
     - ca7442b
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on both levels
     - +122.2 (1.0), +141.5 (dense)
     - 0
     - +8.3 (1.0), +4.0 (dense)
     - 0
     - 0 beyond stock rules
     - 7,509.3 (1.0), 7,498.1 (dense)
     - signoff_release_1_1.rst
   * - low-power level, first layout
     - e7cc4e8
     - 5
     - routed, GDS, hand-off views, sign-off run without a record: every other check passed
     - +27.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,287.5
     - low_power_level.rst
   * - low-power level, hold repaired from global routing
     - da7ef6a
     - 5
     - routed; the skew check refused 14 clock nets without loads
     - +33.0 (ECO stage)
     - 0
     - +2.6 (ECO stage)
     - 0
     - 0 (router)
     - not recorded
     - low_power_level.rst
   * - low-power level, ECO hold margin 0.5 ps
     - ea751e5
     - 5
     - routed, GDS, hand-off views, own checks
     - +22.0 (ECO stage)
     - 0
     - +7.3 (ECO stage)
     - 0
     - 0 (router)
     - not recorded
     - low_power_level.rst
   * - low-power level, the dense level's pins
     - b8971c8
     - 5
     - clock tree: skew 95.8 ps, over the limit
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not recorded
     - low_power_level.rst
   * - low-power level, no bank-gate tap
     - 155bfab
     - 5
     - global route: one gcell over capacity, stopped
     - not reached
     - not reached
     - not reached
     - 1 gcell
     - not routed
     - not recorded
     - low_power_level.rst
   * - low-power level, a PE cell moved back into its half
     - a8a5c85
     - 5
     - routed, GDS, sign-off run with a record: slack failed, hold -3.4 ps on 26 input-port paths
     - +22.2 (ECO stage)
     - 0
     - -3.4 (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - low_power_level.rst
   * - low-power level, constraints read again in the ECO stage
     - 53f1ef7
     - 5
     - routed, GDS; the view reader refused M6 pins on the east edge, 1 nm past the die's edge
     - +22.2 (ECO stage)
     - 0
     - +2.0 (ECO stage)
     - 0
     - 0 (router)
     - not recorded
     - low_power_level.rst
   * - low-power level, sign-off record
     - a3754e9, recorded at b355dd9
     - 5
     - routed, GDS, hand-off views, SIGNOFF PASS
     - +37.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 2 gcells, cleared by detailed routing
     - 0 beyond stock rules
     - 7,317.7
     - low_power_level.rst, signoff.csv
   * - release 1.2, three levels
     - b355dd9
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all three levels
     - +122.2 (1.0), +141.5 (dense), +37.0 (low-power)
     - 0
     - +8.3 (1.0), +4.0 (dense), +7.1 (low-power)
     - 0
     - 0 beyond stock rules
     - 7,509.3 (1.0), 7,498.1 (dense), 7,317.7 (low-power)
     - signoff_release_1_2.rst
   * - speed grade, first placement, PE rows fenced in halves
     - 16d41c3
     - 5
     - placement and global route: one gcell over capacity, stopped
     - -33.2 (placed, ideal clocks)
     - not recorded
     - not reached
     - 1 gcell
     - not routed
     - not recorded
     - speed_grade.rst
   * - speed grade, each PE row in its own band
     - 77aec55
     - 5
     - routed, GDS, ECO stage with the hold-buffer removal step
     - +35.9 (router's extraction)
     - 0
     - +2.4 (router's extraction)
     - 0
     - 0 (router)
     - 7,232.4
     - speed_grade.rst
   * - speed grade, sign-off record
     - 77aec55, recorded at c4b0e9c
     - 5
     - routed, GDS, hand-off views, SIGNOFF PASS
     - +46.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,232.4
     - speed_grade.rst, signoff.csv
   * - speed grade, views written on the extracted tree
     - 40baadb
     - 5
     - hand-off views read back as chip integration reads them, every step passing
     - +36.1 (views, slow)
     - 0
     - +3.9 (views, fast; -0.22 before)
     - 0
     - 0 (router)
     - 7,232.4
     - speed_grade.rst
   * - release 1.3, four levels
     - c4b0e9c
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all four levels
     - +122.2 (1.0), +141.5 (dense), +37.0 (low-power), +46.3 (speed grade)
     - 0
     - +8.3 (1.0), +4.0 (dense), +7.1 (low-power), +1.8 (speed grade)
     - 0
     - 0 beyond stock rules
     - 7,509.3 (1.0), 7,498.1 (dense), 7,317.7 (low-power), 7,232.4 (speed grade)
     - signoff_release_1_3.rst
   * - base revision, first layout, router's extraction
     - 0628b28
     - 5
     - routed, sign-off slack check
     - +44.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - mask_revisions.rst
   * - base revision, second layout, sign-off's extraction
     - 0b9679a, with settings of the run record's table, never committed
     - 5
     - ECO stage stopped: 5.4 ps of hold after the removal
     - +44.8 (ECO stage)
     - 0
     - +5.4 (ECO stage)
     - 0
     - 0 (router)
     - not recorded
     - mask_revisions.rst
   * - base revision, third layout, repair after the removal
     - 0b9679a, with settings of the run record's table, never committed
     - 5
     - routed, sign-off slack check
     - +44.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - mask_revisions.rst
   * - base revision, final layout
     - 6f25485
     - 5
     - routed, GDS, hand-off views, SIGNOFF PASS (``--record``)
     - +45.3 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,464.4
     - mask_revisions.rst, signoff.csv
   * - metal-only revision, spare names
     - bcc48bf
     - 5
     - patched, routed again, GDS, views; SIGNOFF FAIL on equiv and rtl, 28 checks passed
     - +45.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,464.4
     - mask_revisions.rst
   * - metal-only revision, output nets named after synthesis's cells
     - 46c29ad
     - 5
     - patched, routed again, GDS, views; SIGNOFF OPEN (``--record``), 29 checks passed, ``rtl`` pending
     - +45.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,464.4
     - mask_revisions.rst, signoff.csv, pending
   * - metal-only revision, spare flops at synthesis's polarity
     - 4d07f9b
     - 5
     - patched, routed again, GDS, views; ``--record``: 29 checks and ``rtl``'s items passed, SIGNOFF FAIL on the stale pending row alone
     - +45.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,464.4
     - mask_revisions.rst, signoff.csv
   * - base revision B0, first placement (PE fences to 1 um from the east halos)
     - settings before b9f87aa, not committed
     - 5
     - placement, global route
     - +7.9 (placed)
     - not recorded
     - not recorded
     - 3 gcells
     - not routed
     - not recorded
     - base_revision_b0.rst
   * - base revision B0, PE and east fences at one density, routability-driven, hold to 10 ps at global routing
     - b9f87aa
     - 5
     - routed, GDS, views; SIGNOFF PASS (``--record``), 29 checks
     - +36.3 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,285.8
     - base_revision_b0.rst
   * - base revision B0, hold repaired to 6 ps at global routing
     - f7e8ee5
     - 5
     - routed, GDS, views; SIGNOFF PASS (``--record``), 29 checks
     - +38.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,283.5
     - base_revision_b0.rst
   * - base revision B0, removed hold buffers put back only where paths need them
     - acc7dc3
     - 5
     - routed, GDS, views; SIGNOFF PASS (``--record``), 29 checks
     - +38.8 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,259.9
     - base_revision_b0.rst, signoff.csv
   * - release 1.4, six levels
     - 5659233
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all six levels
     - +122.2 (1.0), +141.5 (dense), +37.0 (low-power), +46.3 (speed grade), +45.3 (A0), +45.3 (A1)
     - 0
     - +8.3 (1.0), +4.0 (dense), +7.1 (low-power), +1.8 (speed grade), +8.8 (A0), +9.0 (A1)
     - 0
     - 0 beyond stock rules
     - 7,509.3 (1.0), 7,498.1 (dense), 7,317.7 (low-power), 7,232.4 (speed grade), 7,464.4 (A0, A1)
     - signoff_release_1_4.rst
   * - metal-only revision B1, old wiring kept and pruned back to the junctions
     - 4364a23
     - 5
     - routed, spliced, GDS; masks M2 to M6 and V1 to V5 against B0
     - +38.2 (timing stage)
     - 0
     - +6.47 (timing stage)
     - 0
     - 0
     - 7,259.9
     - mask_revision_b1.rst
   * - metal-only revision B1, branch joined at the kept end of toward_zero's wire
     - d1d11f8
     - 5
     - routed, GDS, views; 29 checks passed, frozen failed on M1's V1 vias (``--record``); masks M2 to M5 and V1 to V4
     - +38.8 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,259.9
     - mask_revision_b1.rst, signoff.csv
   * - release 1.6, eight levels
     - 9352a69
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all eight levels
     - +38.8 (B0), +38.8 (B1); the other levels as released
     - 0
     - +6.1 (B0), +6.0 (B1); the other levels as released
     - 0
     - 0 beyond stock rules
     - 7,259.9 (B0, B1)
     - signoff_release_1_6.rst
   * - reset changes, first rebuild of the eight levels
     - 8a9ff21
     - 5
     - routed on six levels; A1's and B1's netlist patches stopped; pins of 1.0 and the dense level moved
     - +35.2 (A0, ECO stage)
     - 0
     - +7.8 (A0, ECO stage)
     - 1 (dense, A0), passed to detailed routing
     - 0
     -
     - reset_changes.rst
   * - speed grade rebuilt, router's own extraction
     - 5013822
     - 5
     - routed, GDS, views; sign-off hold failed, -0.27 ps at the fast corner
     -
     - 0
     - -0.27 (sign-off)
     - 1, passed to detailed routing
     - 0 beyond stock rules
     -
     - reset_changes.rst
   * - reset changes, eight levels laid out again with released pins and enable registers beside their gates
     - b8a8778
     - 5
     - routed, GDS, views; SIGNOFF PASS on each (``--record``)
     - +147.7 (1.0), +144.9 (dense), +31.3 (low-power), +46.7 (speed grade), +45.2 (A0), +42.3 (A1), +28.9 (B0), +49.7 (B1)
     - 0
     - +8.75 (1.0), +6.97 (dense), +6.58 (low-power), +1.77 (speed grade), +6.51 (A0), +9.02 (A1), +6.36 (B0), +6.16 (B1)
     - 0, 1 (speed grade) and 4 (A1) passed to detailed routing
     - 0 beyond stock rules
     - 7,540.4 (1.0), 7,521.2 (dense), 7,359.6 (low-power), 7,233.6 (speed grade), 7,408.9 (A0), 7,477.7 (A1), 7,296.9 (B0), 7,319.5 (B1)
     - reset_changes.rst, signoff.csv
   * - release 1.7, eight levels
     - b8a8778
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all eight levels
     - as the row above, every DEF equal to its ``--record`` run's
     - 0
     - as the row above
     - as the row above
     - 0 beyond stock rules
     - as the row above
     - signoff_release_1_7.rst
   * - A1 and B1, metal-only on release 1.7's A0 and B0, first routes
     - 04c559c and later, uncommitted
     - 5
     - A1 routed whole under the clock rule: timing stage under its floor; B1: 3 markers in the route's check
     -
     - 0
     - +6.3 (A1, stage), 8 places inside the clock rule's spacing
     - 0
     - 3 (B1, route's check)
     - 7,408.9 (A1), 7,296.9 (B1)
     - metal_revisions_1_8.rst
   * - A1 with old wiring kept, B1 with tie nets routed whole
     - uncommitted
     - 5
     - A1: 2 markers between held wires in the route's check, then 6.4 ps against the 6.5 ps floor; B1: 6.2 ps in ``shift`` against its 6.2 ps floor
     -
     - 0
     - +6.4 (A1, stage), +6.2 (B1, stage, ``shift``)
     - 0
     - 0 in the spliced layouts' checks
     - 7,408.9 (A1), 7,296.9 (B1)
     - metal_revisions_1_8.rst
   * - A1 and B1, metal-only, final
     - 3558935
     - 5
     - GDS, views; masks within each allowance; SIGNOFF PASS on each (``--record``)
     - +45.2 (A1), +28.9 (B1)
     - 0
     - +6.45 (A1), +6.16 (B1)
     - 0
     - 0 beyond stock rules
     - 7,408.9 (A1), 7,296.9 (B1)
     - metal_revisions_1_8.rst, signoff.csv
   * - release 1.8, make signoff, stopped unfinished
     - 50a7388
     - 5
     - clean checkout: SIGNOFF PASS on 1.0, dense, low-power and speed grade; A0, A1 and B0 rebuilt to their record DEFs; A0 and A1 SIGNOFF PASS with the release bars by hand; B0, B1 not signed off in the run
     - as their ``--record`` runs
     - 0
     - as their ``--record`` runs
     - as their ``--record`` runs
     - 0 beyond stock rules
     - as their ``--record`` runs
     - signoff_release_1_8.rst
   * - release 1.8, eight levels
     - 7dffcdb
     - 5
     - clean checkout to GDS and hand-off, SIGNOFF PASS with the release bars on all eight levels
     - as their ``--record`` runs, every DEF equal to its ``--record`` run's
     - 0
     - as their ``--record`` runs
     - as their ``--record`` runs
     - 0 beyond stock rules
     - as their ``--record`` runs
     - signoff_release_1_8.rst
