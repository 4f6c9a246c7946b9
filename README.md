# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz,
with a speed grade at 1.1 GHz, two mask revisions of it for a die that orders its base layers
before its metal, and a smaller full-mask revision with right-sized A banks.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells of the base revision B0 by unit, with its spare cells](doc/floorplan_b0.png)

The picture shows the base revision B0's routed block, each placed cell coloured by its unit, the
spare cells in black (flops in magenta) with each cluster framed, and the 128x64 A banks A0 and A1
in the feeder columns (`make readme-picture`, which also draws the metal-only revision's
`doc/floorplan_a1.png` with its patched nets, the base revision A0's `doc/floorplan_a0.png`, the
speed grade's `doc/floorplan_1100.png`, release 1.0's `doc/floorplan.png`, the dense level's
`doc/floorplan_dense.png`, the low-power level's `doc/floorplan_lp.png` and release 1.0's routed
picture `doc/layout.png`). Flops and clock gates keep their hierarchical names through synthesis,
and every other cell takes the unit of its neighbours on signal nets.

## Release 1.5

The repository holds seven levels of one design, whose RTL was frozen at commit `ce3a578` with
COLS = 5:

- `comal_mxu`, release 1.0, the block for the test chip at 54% starting utilization. It was
  signed off at commit `5ba4fb5` and stays as released.
- `comal_mxu_dense`, release 1.1, the block for the production die: the same netlist in a die
  16% smaller, at 65% starting utilization. It was signed off at commit `ca7442b` and stays as
  released.
- `comal_mxu_lp`, release 1.2, the low-power revision of the production block: the frozen RTL
  with the define `COMAL_LOW_POWER`, which gates every SRAM clock pin and 98 rarely loaded
  register banks, in the dense level's outline with its pins and macro places. It was signed off
  at commit `b355dd9` and stays as released.
- `comal_mxu_1100`, release 1.3, the speed grade of the production block: the low-power level's
  RTL closed at a core clock of 909 ps (1.1 GHz) in the same die with the same pins and macro
  places. It was signed off at commit `c4b0e9c` and stays as released.
- `comal_mxu_a0`, release 1.4, the base revision of the production block for a die whose base
  layers are ordered before its metal: the speed grade's netlist byte for byte with 581 spare
  cells in 34 clusters, and at least 6 ps of hold at the fast corner. It was signed off at commit
  `5659233` and stays as released.
- `comal_mxu_a1`, release 1.4, a metal-only revision of A0 that adds a rounding mode per tile
  (register `MODE` at 0x018, bit `ROUND`: toward zero). It is made from A0's final routed database
  with 56 of its spare cells and changes the masks of M2 to M7 and V1 to V6 alone. It was signed
  off at commit `5659233` and stays as released.
- `comal_mxu_b0`, new in release 1.5, the next full-mask revision of the production block: A1's
  function, with the A banks in single-port 128x64 SRAMs under the define `COMAL_A_BANK_128`
  (at five columns a segment holds 128 k-steps, so the A banks never addressed the upper half of
  a 256x64), in a die derived again at 65% starting utilization, 7.0% smaller than A0's, with
  A0's spare plan and at least 6 ps of hold at 909 ps.

Release 1.5 is signed off. Its `make signoff` run on a clean checkout of commit `79b76e0` with an
empty build folder rebuilt all seven levels, each with its committed views equal to those rebuilt
(sign-off's `rebuilt` check) and A0 to its released DEF `53e1ff96…`, ran the project's own checks on each, and gave SIGNOFF PASS
on every level with the release bars in 88 minutes (`runs/signoff_release_1_5.rst`). B0's
changes to the layout scripts are behind settings that no released level sets, its RTL change is
under a define that no released level sets, and every released netlist, A1's patched copy's
included, equals its hash.

| Target | Limit | `comal_mxu` (release 1.0), release 1.1 run of `ca7442b` | `comal_mxu_dense`, release 1.1 run of `ca7442b` | `comal_mxu_lp`, `--record` run on the layout of `a3754e9` | `comal_mxu_1100`, release 1.3 run of `c4b0e9c` | `comal_mxu_a0`, release 1.4 run of `5659233` | `comal_mxu_a1`, release 1.4 run of `5659233` | `comal_mxu_b0`, `--record` run on the layout of `acc7dc3` (release 1.5 run of `79b76e0`) | Run |
|---|---|---|---|---|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns (0.909 ns for the speed grade and the revisions), slack >= 0 | +122.2 ps `func`, +5,545.7 ps `shift` | +141.5 ps `func`, +5,547.3 ps `shift` | +37.0 ps `func`, +5,403.7 ps `shift` | +46.3 ps `func`, +5,549.8 ps `shift` | +45.3 ps `func`, +5,496.0 ps `shift` | +45.3 ps `func`, +5,484.9 ps `shift` | +38.8 ps `func`, +5,597.4 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps `func` | +583.6 ps `func` | +403.7 ps `func` | +549.8 ps `func` | +496.0 ps `func` | +484.9 ps `func` | +625.3 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns (0.909 ns at 909 ps) | +373.9 ps against the bound | +542.6 ps against the bound | +587.3 ps against the bound | +455.9 ps against the bound | +452.7 ps against the bound | +452.9 ps against the bound | +510.8 ps against the bound | sign-off slack reports |
| Hold, fast corner, both modes | slack >= 0 (at least 6 ps for the revisions) | `clk` +8.3 ps, `hclk` +10.4 ps | `clk` +5.8 ps, `hclk` +8.8 ps, `hclk` to `clk` in `shift` +4.0 ps | `clk` +7.1 ps, `hclk` +8.2 ps | `clk` +1.8 ps, `hclk` +5.3 ps | `clk` +9.0 ps, `hclk` +8.8 ps | `clk` +9.0 ps, `hclk` +9.3 ps | `clk` +6.1 ps (`shift` +6.3 ps), `hclk` +9.5 ps | sign-off slack reports |
| Core-domain clock skew, with the SRAM pins | 80 ps | 23.2 ps slow (22.0 ps over the registers in sign-off) | 21.4 ps slow (16.1 ps in sign-off) | 52.5 ps slow (34.6 ps in sign-off) | 69.2 ps slow (42.3 ps in sign-off) | 61.6 ps slow (47.1 ps in sign-off) | 61.6 ps slow (47.0 ps in sign-off) | 60.7 ps slow (32.5 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | 96.76% | 96.76% | 96.76% | 96.76% | 96.76% | bench run `test=sustained` |
| Standard-cell power at full load, typical corner, sign-off groups | at most 22.9 mW (low-power level), 29.6 mW (speed grade, revisions) | 25.18 mW | 25.32 mW | 22.00 mW | 26.50 mW | 27.23 mW | 27.23 mW | 26.60 mW | sign-off goals check |
| Block power at full load, SRAM estimates included | at most 63.0 mW (low-power level), 76.0 mW (speed grade, revisions) | 73.34 mW | 73.48 mW | 59.85 mW | 72.57 mW | 73.30 mW | 73.30 mW | 73.90 mW | sign-off goals check |
| Idle block power with the SRAM views | at most 4.0 mW (low-power level onwards) | 31.23 mW | 31.35 mW | 2.08 mW | 2.24 mW | 2.62 mW | 2.63 mW | 2.54 mW | `make power-check` |
| Idle power | at most 12% of full load | 4.46% of 25.609 mW | 4.91% of 25.810 mW | 4.66% of 22.485 mW | 4.49% of 26.900 mW | 5.81% of 27.398 mW | 5.83% of 27.402 mW | 5.62% of 26.763 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | 55.76% | 56.08% | 56.06% | 56.98% | 56.99% | 56.06% | `make power-check` |
| Energy per MAC at full load, with the SRAM views and in standard cells | none | 1.600 pJ, 0.735 pJ | 1.606 pJ, 0.741 pJ | 1.214 pJ, 0.645 pJ | 1.195 pJ, 0.632 pJ | 1.207 pJ, 0.643 pJ | 1.207 pJ, 0.644 pJ | 1.192 pJ, 0.629 pJ | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.44% VDD, 2.04% VSS | 1.82% VDD, 1.52% VSS | 2.22% VDD, 1.85% VSS | 2.22% VDD, 1.86% VSS | 2.22% VDD, 1.86% VSS | 2.21% VDD, 2.13% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0), 17,000 um2 (1.1 to 1.4), 16,000 um2 (B0) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan | 159.570 x 106.380 um, 16,975 um2, 65.0% at the floorplan | the dense level's die, pins and macro places | the dense level's die, pins and macro places | the dense level's die, pins and macro places, 65.0% at the floorplan | A0's outline, pins and pin order (sign-off frozen check) | 153.846 x 102.600 um, 15,785 um2, 65.0% at the floorplan and 72.0% after the ECO stage; the dense level's pin edges and order | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 52,924, cell area 7,509.3 um2 | 53,090, cell area 7,498.1 um2 | 51,138, cell area 7,317.7 um2 | 50,259, cell area 7,232.4 um2 | 52,868 with 581 spares, cell area 7,464.4 um2 | A0's cells, none added, removed, moved or resized | 50,602 with 581 spares, cell area 7,259.9 um2 | sign-off placement and frozen checks; `make vt-check` |
| SLVT share | at most 35% of cells | 0.9% | 2.8% | 3.5% | 9.4% | 11.1% | 11.1% | 11.6% | `make vt-check` |
| Hold buffers not needed for 6 ps of hold at the final extraction | at most 10% (B0) | | | | | | | 91 of 1,426 (6.4%) | `scripts/hold_buffers.tcl` with `HOLD_MARGIN=6` |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 117 nets routed again (the frozen check's count too), 0 router violations | M2 to M7; 0 router violations | sign-off routing check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules (44 of 216 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | sign-off drc and lvs checks |
| Masks changed against A0 | M8, M9 and their vias and every base layer kept | | | | | | M2 to M7 and V1 to V6; base layers, M1, V7, M8, V8, M9 unchanged | | `make changed-masks`; sign-off frozen check |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates. The SRAM part of the low-power level's saving rests on
the kit's SRAM views, which charge every clock edge whatever the enables, and a compiled SRAM
that gates its own clock would show less of it.

Closed for release 1.5: the base revision B0 with 128x64 A banks in a die of 15,785 um2, 7.0%
smaller than A0's, at every target of A0 with its locked limits (setup +38.8 ps, hold +6.1 ps,
standard-cell power 26.60 mW, block power 73.90 mW with the A banks at 3.06 mW each), its own
constraints with the SRAM derate on the A banks, A0's spare plan on its floorplan, 91 of its 1,426
hold buffers (6.4%) not needed for 6 ps once the ECO stage puts back only the removed buffers that
paths need, full scan, equivalence, both benches, coverage and mutants, its bump feed, CI with B0
in place of A0's placement steps (689 s), A1's 20 places of metal inside the clock rule's
spacing written down (`doc/design_review.rst`, rows DR-27 to DR-31), and the release run of the
seven levels with SIGNOFF PASS on each.

Open, and written down in `doc/release_notes.rst`:

- Base revision B0: it does not fit A0's footprint, and fed from bumps it needs a column on every
  M9 pair, which gives 2.74% on VDD with 0.26 points of margin. Its hold at the fast corner is met
  with 0.1 ps over the 6 ps goal in sign-off (+6.1 ps), 0.4 ps under the ECO stage's reading.
- Metal-only revision: after the splice the router warns of metal inside the clock tree's
  non-default spacing at 20 places, 19 of which a reading of the DEF found between clock wires and
  touched nets at the layers' minimum spacing. Sign-off analyzes no coupling onto the clock, and
  the crosstalk was not analyzed (`runs/mask_revisions.rst`).

- Metal-only revision: the project's own equivalence run of A1's final netlist against its RTL
  gives no answer, while the same run proves A0's final netlist. A1 rests on sign-off's `equiv`
  and `rtl` checks and on the proof of its synthesized netlist (`runs/mask_revisions.rst`).
- Mask revisions A0 and A1: fed from bumps, they need the speed grade's bump column on every M9
  pair, which gives A0 2.73% on VDD with 0.27 points of margin (`runs/ir_bump_probe.rst`).
- Speed grade: hold at the fast corner is met with 1.8 ps in sign-off, which the mask revisions
  raise to 8.8 and 9.0 ps.
- Low-power level: its hold buffers were not cut at their cause (review row DR-17), and it
  needs the same bump column (2.24%).
- Every level: the sign-off drc check samples its windows and does not report which, so the
  coverage of the whole die cannot be shown (tool: `runs/drc_windows.rst`). The GDS holds no
  layout for the SRAMs, which chip assembly supplies. Two control mutants survive as not
  observable at the ports on each level (`runs/mutants.rst`); the testbench is locked.
- Release 1.0 only: its Liberty views leave out the wires, and its rows are not in the
  specification's order. It stays as released.

The run table and the records of each run that decided something are in `runs/`. The base
revision B0's record is `runs/base_revision_b0.rst`, the mask revisions' `runs/mask_revisions.rst`,
and the speed grade's `runs/speed_grade.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests and, for every RTL, the sign-off command's function checks
(lock, design, bench, coverage, mutants) and the four-state reset run. Those of `comal_mxu` also
cover `comal_mxu_dense`, which has the same design file and RTL, and those of `comal_mxu_1100` also
cover the base revision `comal_mxu_a0`, which has the same RTL. For the metal-only revision
`comal_mxu_a1` it applies the revision's patch to its copy of the sources, runs the function
checks with the rounding-mode bench, synthesizes the patched copy and proves the synthesized
netlist equal to its RTL (`make LEVEL=comal_mxu_a1 equiv-synth`). For the released levels it
synthesizes their netlists again and requires each to equal its released SHA-256 in
`designs/released_netlists.sha256`, A1's included, and A0's to equal the speed grade's (`make
netlist-check`). Their placement, scan shift, equivalence proofs and early runs, A0's too, are
left to the release run (`make signoff`). For the base revision B0 it runs the function checks
with both benches, synthesis, placement with the spare cells and the floorplan check, a scan
shift through every chain of the placed netlist, the equivalence proof of the placed netlist
against the RTL, and the sign-off command's early run on the placed design. Two function checks
run at a time on four cores each, one in the background with its own log in `build/ci/`. It ends
with a line giving the passed and failed steps. On a clean checkout of commit `80c4284` with an
empty home folder and only the command path in the environment, it ran its 20 steps in
689 s (about 11 minutes), 20 passed and 0 failed.

The layout targets build release 1.0 by default. `LEVEL=comal_mxu_dense` on the make command line
builds the dense level instead, in `build/comal_mxu_dense/`, from the same synthesized netlist.
`LEVEL=comal_mxu_lp` builds the low-power level in `build/comal_mxu_lp/`, from its own netlist,
which `designs/comal_mxu_lp.json` synthesizes with the define `COMAL_LOW_POWER`,
`LEVEL=comal_mxu_1100` builds the speed grade in `build/comal_mxu_1100/`, from the netlist that
`designs/comal_mxu_1100.json` synthesizes with the same define at 909 ps, and `LEVEL=comal_mxu_a0`
builds the base revision, the same netlist with spare cells. `LEVEL=comal_mxu_a1` builds the
metal-only revision from the base revision's final routed database: `make LEVEL=comal_mxu_a1 eco`
runs its netlist patch (`eco/comal_mxu_a1.tcl`), routes the touched nets alone, splices their
wiring into the patched DEF, checks the result and times it, after which `final`, `views`,
`checks` and the other targets work as for every level. Build the base revision first.
`LEVEL=comal_mxu_b0` builds the base revision B0 in `build/comal_mxu_b0/`, from the netlist that
`designs/comal_mxu_b0.json` synthesizes from A1's patched copy of the sources with the defines
`COMAL_LOW_POWER` and `COMAL_A_BANK_128` at 909 ps, in its own outline and floorplan.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/`, or `build/LEVEL/synth/` for the other levels but the dense one |
| `make eco-source` | the metal-only revision's copy of the sources with its patch applied, in `build/comal_mxu_a1/source/` |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew, and for the metal-only revision the masks that it changes (`make changed-masks`) |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, SRAMs apart, the two ratios, energy per MAC, and for the low-power level, the speed grade and the mask revisions idle block power |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | `doc/floorplan.png`, `doc/floorplan_dense.png`, `doc/floorplan_lp.png`, `doc/floorplan_1100.png`, `doc/floorplan_a0.png`, `doc/floorplan_a1.png`, `doc/floorplan_b0.png` and `doc/layout.png` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make netlist-check` | the released netlists, A1's included, synthesized again and compared with their hashes in `designs/released_netlists.sha256`, and A0's with the speed grade's |
| `make netlist-hashes` | that file written anew from fresh netlists, for a new release only |
| `make signoff` | every result of the seven levels from a clean checkout to GDS and the hand-off folders, the project's own checks on each, then the sign-off command on each level with the release bars, two at a time, the revisions' last and B0 once the first of A0 and A1 ends |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=comal_mxu_dense`, `comal_mxu_lp`,
`comal_mxu_1100`, `comal_mxu_a0`, `comal_mxu_a1` or `comal_mxu_b0` for the other levels),
`scripts/ir_probe.py` runs the sign-off command's IR check
with a bump feed in place of the pin feed, `scripts/hold_buffers.tcl` breaks a layout's hold
buffers down by the pins that they serve, the clock groups and the scenes that need them, with the
setup slack through each (`HOLD_MARGIN` sets the margin to class them by),
`scripts/hold_gap.py` compares each endpoint's hold slack at global routing with the final
extraction's, and `scripts/path_classes.tcl` gives the worst setup slack of
each class of paths on a saved layout.

## Tools

The project needs these installed tools: the `signoff` command, which is the project's sign-off
(only its SIGNOFF PASS counts as signed off); synthesis, the router, the simulator and the
equivalence checker, whose names, versions and invocations are all in `tools/` (see
`tools/README.rst`); OpenROAD for pictures, the power reports, the revisions' extraction and the analysis scripts,
KLayout for the GDS merge and the list of changed masks, Verilator, the patch tool, and Python 3
with pytest. The ASAP7 platform is read in place from the flow installation.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers, responses, resets and arithmetic, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for chip integration, for every level
- `doc/design_review.rst`: the review table and the test or run that covers each case
- `doc/release_notes.rst`: what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 contain, their figures and their known limits
