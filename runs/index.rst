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
