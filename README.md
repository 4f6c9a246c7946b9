# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz,
with a speed grade at 1.1 GHz, two mask revisions of it for a die that orders its base layers
before its metal, a smaller full-mask revision with right-sized A banks, and a metal-only revision
of that one with directed rounding.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells of the base revision B0 by unit, with its spare cells](doc/floorplan_b0.png)

The picture shows the base revision B0's routed block, each placed cell coloured by its unit, the
spare cells in black (flops in magenta) with each cluster framed, and the 128x64 A banks A0 and A1
in the feeder columns. `make readme-picture` draws it and the other levels' pictures in `doc/`.
Flops and clock gates keep their hierarchical names through synthesis, and every other cell takes
the unit of its neighbours on signal nets.

## Release 1.8

Release 1.8 makes A1 and B1 again as metal-only changes of release 1.7's A0 and B0, whose layouts
stay as released. A1's netlist patch finds the signals that it reads by query on A0's mended
netlist, and B1's reads B0's nets by names found again with `scripts/match_signals.py`. Each keeps
its base level's base layers and changes only the masks of its allowance: A1 M2 to M7 and V1 to
V6, B1 M2 to M5 and V1 to V4 (`runs/metal_revisions_1_8.rst`). Release 1.8 is signed off:
`make signoff` on a clean checkout of commit `7dffcdb` rebuilt all eight levels to the DEFs of
their `--record` runs and gave SIGNOFF PASS on each with the release bars, with the frozen check
of A1 and B1 against their base levels' final layouts and the project's own checks passing, in
205 minutes (`runs/signoff_release_1_8.rst`). The later commits change documents only.

Release 1.7 mended three reset corner cases in the RTL that every level shares
(`runs/reset_changes.rst`). After the first clk edge that samples `rst_n` low, `fill_ready` and
`res_valid` are 0 whatever the clock-gate enable registers powered up to, because every gate's
enable is also ORed with `~rst_n`. A `DESC` write whose wait state ends at an `hclk` edge that
samples `hresetn` low is not queued, and the assertion `acknowledge_after_clear` does not fail on
legal one-cycle core resets.

The repository holds eight levels of one design, whose RTL was frozen at commit `ce3a578` with
COLS = 5 and changed since only by the reset changes of release 1.7:

- `comal_mxu`, release 1.0, the block for the test chip at 54% starting utilization.
- `comal_mxu_dense`, release 1.1, the block for the production die: the same netlist in a die
  16% smaller, at 65% starting utilization.
- `comal_mxu_lp`, release 1.2, the low-power revision of the production block: the RTL with the
  define `COMAL_LOW_POWER`, which gates every SRAM clock pin and 98 rarely loaded register banks,
  in the dense level's outline with its pins and macro places.
- `comal_mxu_1100`, release 1.3, the speed grade of the production block: the low-power level's
  RTL closed at a core clock of 909 ps (1.1 GHz) in the same die with the same pins and macro
  places.
- `comal_mxu_a0`, release 1.4, the base revision of the production block for a die whose base
  layers are ordered before its metal: the speed grade's netlist byte for byte with 581 spare
  cells in 34 clusters, and at least 6 ps of hold at the fast corner.
- `comal_mxu_a1`, release 1.4, a metal-only revision of A0 that adds a rounding mode per tile
  (register `MODE` at 0x018, bit `ROUND`: toward zero). It is made from A0's final routed database
  with 56 of its spare cells and changes the masks of M2 to M7 and V1 to V6 alone.
- `comal_mxu_b0`, release 1.5, the next full-mask revision of the production block: A1's function,
  with the A banks in single-port 128x64 SRAMs under the define `COMAL_A_BANK_128` (at five columns
  a segment holds 128 k-steps, so the A banks never addressed the upper half of a 256x64), in a die
  derived again at 65% starting utilization, 7.0% smaller than A0's, with A0's spare plan and at
  least 6 ps of hold at 909 ps.
- `comal_mxu_b1`, release 1.6, B0 with two directed roundings per tile. With bit `ENABLE` (bit 0)
  of register `DIRECTED` at 0x01C set, the tiles queued after it round their FP32 results toward
  plus infinity if bit `UP` (bit 1) is 1 and toward minus infinity if it is 0. It is made from
  B0's final routed database with 60 of its spare cells, and its new wiring is held to M2 to M5, so
  it changes the masks of M2 to M5 and V1 to V4 alone.

The table gives release 1.0's block and the two newest production levels, each from its
`--record` run, B1's on its release 1.8 layout and the others' on their release 1.7 layouts. The
figures of every level are in `doc/release_notes.rst`, sections "Figures of release 1.8" for A1
and B1 and "Figures of release 1.7" for the others.

| Target | Limit | `comal_mxu` (release 1.0) | `comal_mxu_b0` | `comal_mxu_b1` | Run |
|---|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns (0.909 ns for B0 and B1), slack >= 0 | +147.7 ps `func`, +5,549.1 ps `shift` | +28.9 ps `func`, +5,565.7 ps `shift` | +28.9 ps `func`, +5,543.1 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +561.5 ps `func` | +565.7 ps `func` | +543.1 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns (0.909 ns at 909 ps) | +349.9 ps against the bound | +509.4 ps against the bound | +509.2 ps against the bound | sign-off slack reports |
| Hold, fast corner, both modes | slack >= 0 (at least 6 ps for B0 and B1) | `clk` +8.7 ps, `hclk` +10.7 ps | `clk` +6.4 ps, `hclk` +8.3 ps (`shift` `clk` +6.4, `hclk` +6.6) | `clk` +6.2 ps, `hclk` +8.4 ps (`shift` `clk` +6.2, `hclk` +6.9) | sign-off slack reports |
| Core-domain clock skew, with the SRAM pins | 80 ps | 25.6 ps slow (19.3 ps in sign-off) | 61.3 ps slow (31.0 ps in sign-off) | 61.2 ps slow (31.0 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | 96.76% | bench run `test=sustained` |
| Standard-cell power at full load, typical corner, sign-off groups | at most 29.6 mW (B0 and B1) | 25.34 mW | 27.49 mW | 27.50 mW | sign-off goals check |
| Block power at full load, SRAM estimates included | at most 76.0 mW (B0 and B1) | 73.50 mW | 74.79 mW | 74.79 mW | sign-off goals check |
| Idle block power with the SRAM views | at most 4.0 mW (B0 and B1) |  | 2.492 mW | 2.495 mW | `make power-check` |
| Idle power | at most 12% of full load | 4.72% of 25.753 mW | 5.29% of 27.638 mW | 5.29% of 27.642 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.96% | 56.25% | 56.25% | `make power-check` |
| Energy per MAC at full load, with the SRAM views and in standard cells | none | 1.604 pJ, 0.739 pJ | 1.212 pJ, 0.649 pJ | 1.213 pJ, 0.649 pJ | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.21% VDD, 2.07% VSS | 2.21% VDD, 2.07% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0), 16,000 um2 (B0 and B1) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan, 60.6% after the ECO stage | 153.846 x 102.600 um, 15,785 um2, 65.0% at the floorplan, 72.2% after the ECO stage | B0's outline, pins and pin order, 72.2% after the ECO stage | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 53,396, cell area 7,540.4 um2 | 50,349, cell area 7,296.9 um2, 581 spares among them | B0's 50,349, cell area 7,296.9 um2, 60 of its 581 spares joined | sign-off placement check |
| SLVT share | at most 35% of cells | 0.8% | 9.1% | 9.1% | `make vt-check` |
| Hold buffers not needed for 6 ps of hold at the final extraction | at most 10% (B0 and B1) |  | 103 of 1,369 (7.5%) | B0's, none added | `scripts/hold_buffers.tcl` with `HOLD_MARGIN=6` |
| Worst setup slack from `rst_n` into a clock gate, slow corner | slack >= 0 | +176.0 ps | +92.3 ps | +92.3 ps | OpenSTA on the final netlist (review row DR-38) |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | sign-off routing check |
| Metal inside the clock rule's spacing | none (B1) |  |  | none (0 places) | `make clock-spacing` |
| Masks changed against B0 | at most M2 to M5 and V1 to V4 (B1), with every base layer, M1, M6 to M9 and V5 to V8 kept | | | M2 to M5 and V1 to V4 (eight); base layers, M1, V5 to V8 and M6 to M9 unchanged | `make changed-masks`; sign-off frozen check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules; LVS passes | none beyond stock rules; LVS passes | none beyond stock rules; LVS passes | sign-off drc and lvs checks |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates. The SRAM part of the low-power level's saving rests on
the kit's SRAM views, which charge every clock edge whatever the enables, and a compiled SRAM
that gates its own clock would show less of it.

Closed for release 1.8: A1 and B1 made again in metal alone from release 1.7's A0 and B0 with their
netlist patches derived from the mended netlists, each within its mask allowance with every base
layer kept, the frozen check of both against their base levels' final layouts, the masks check in
both revisions' checks, no metal inside the clock rule's spacing on either, and review row DR-37.
The interface now dates the take of a descriptor after an idle fill side. The release run rebuilt
B1 from a clean checkout to the DEF of its `--record` run and signed off all eight levels.

Closed for release 1.7: the three reset corner cases in the RTL of every level, each with a run of the
reset bench that fails on the RTL before and passes after (`make reset-check`, in CI on every RTL),
DR-1's power-up case among them; the masks check, which fails on any mask outside a revision's
allowance (shown on a one-rectangle M1 difference and, with M5 taken out, on release 1.6's B1); the
documents' account of resets, `DESC` timing and the five-cycle margins; and review rows DR-38 to
DR-41.

Open, and written down in `doc/release_notes.rst`:

- A1's and B1's netlist patches read release 1.7's A0 and B0. Any new netlist of A0 or B0 needs
  them derived again, and B1's names found again with `scripts/match_signals.py`.
- The metal-only route's own check leaves out markers between two held wires with no new wiring
  within 0.1 um (two on A1), and relies on the check of the spliced layout to read those places.
- The raw reset into the clock gates keeps +49.0 ps at A0's slow corner, the least of the levels,
  since a gate's clock arrives ahead of the registers (review row DR-38).
- B1's hold at the fast corner is met with 0.16 ps over the 6 ps goal, on `fill_b_word[18]` from
  `fill_data[82]`, B0's with 0.36 ps and A1's with 0.45 ps. B0's and B1's setup slack is
  +28.9 ps and their block power 74.79 mW against 76.0 mW.
- The reset bench's check of the write pointer reads a register inside the design, and the bench
  runs in the project's simulator alone, whose two-state start it marks as a trial feature.
- Base revision B0: it does not fit A0's footprint, and fed from bumps it needs a column on every
  M9 pair (`runs/ir_bump_probe.rst`).
- Speed grade: hold at the fast corner is met with 1.8 ps in sign-off.
- Low-power level: its hold buffers were not cut at their cause (review row DR-17).
- Every level: the sign-off drc check samples its windows and does not report which, so the
  coverage of the whole die cannot be shown (tool: `runs/drc_windows.rst`). The GDS holds no
  layout for the SRAMs, which chip assembly supplies. Two control mutants survive as not
  observable at the ports on each level (`runs/mutants.rst`); the testbench is locked.
- Release 1.0: its Liberty views leave out the wires, and its rows are not in the specification's
  order.

The run table and the records of each run that decided something are in `runs/`. Release 1.8's
records are `runs/metal_revisions_1_8.rst` and, for its release run, `runs/signoff_release_1_8.rst`, release 1.7's `runs/reset_changes.rst`, the base revision B0's `runs/base_revision_b0.rst`, the mask
revisions' `runs/mask_revisions.rst`, and the speed grade's `runs/speed_grade.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests and, for every RTL, the sign-off command's function checks
(lock, design, bench, coverage, mutants), the four-state reset run and the reset bench (`make
reset-check`). `comal_mxu_dense` shares the RTL of `comal_mxu`, and `comal_mxu_a0` that of
`comal_mxu_1100`, so their checks cover both. A1 and B1 are checked on their patched copies of the
sources with the rounding-mode bench, and their synthesized netlists are proved equal to their RTL
(`make LEVEL=comal_mxu_a1 equiv-synth`, and the same for B1). The released netlists are synthesized
again and held to their hashes (`make netlist-check`). B0 is also placed with its spare cells and
checked against its floorplan, shifted through every chain, proved equal to its RTL after placement
and given the sign-off command's early run. The other levels' placement, scan shift, equivalence
proofs and early runs are left to the release run (`make signoff`). CI ends with a line giving the
passed and failed steps. On a clean checkout of commit `e924d7b` with an empty home folder, it ran
its 32 steps in 1,806 s (about 30 minutes), 32 passed and 0 failed.

The layout targets build release 1.0 by default. `LEVEL=` on the make command line picks another
level, which is built in `build/LEVEL/`. The dense level is laid out from release 1.0's netlist,
and A0, B0 and the other levels from their own, which their design files in `designs/` synthesize.
The metal-only revisions A1 and B1 have no placement or routing of their own: their netlist
patches `eco/comal_mxu_a1.tcl` and `eco/comal_mxu_b1.tcl` join spare cells on A0's and B0's final
routed databases, and only the touched nets are routed again. The route of every touched net
whole under the clock rule, which no level's settings select now, stays in
`flow/comal_mxu/metal_route.tcl` and runs at commit `d9229f1` on release 1.6's A1, and release
1.7's full layouts of A1 and B1 build at commit `b8a8778`. A1's RTL is
the frozen sources with its patch `eco/comal_mxu_a1.patch`, which make applies to a copy in
`build/comal_mxu_a1/source` (`make LEVEL=comal_mxu_a1 eco-source`), and B1's is A1's copy with
`eco/comal_mxu_b1.patch` on top (`make b1-source`). Every level copies its pins from its committed
view, release 1.0 and the dense level from their own and the others from the dense level's. The
release notes describe each level's sources, defines and settings.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/`, or `build/LEVEL/synth/` for the other levels but the dense one |
| `make eco-source` | A1's or B1's copy of the sources with its patch applied, in `build/LEVEL/source/` (B1's patch goes on top of A1's) |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make eco-put-back-trial` | the ECO stage on a copy of B0's routed block with a planted insertion that leaves a load on its old net, which passes only when the stage stops with its error |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, reset bench, SLVT share and core-domain skew, for a metal-only revision the masks that it changes against its base level (`make changed-masks`), and for B1 the places inside the clock rule's spacing (`make clock-spacing`) |
| `make reset-check` | the reset bench on the level's RTL: power-up from random two-state starts, a `DESC` write that ends in a fabric reset, and one-cycle core resets across the end of fabric resets |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, SRAMs apart, the two ratios, energy per MAC, and idle block power from the low-power level on |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | the pictures of the levels in `doc/` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make netlist-check` | the released netlists, A1's, B0's and B1's included, synthesized again and compared with their hashes in `designs/released_netlists.sha256`, and A0's with the speed grade's |
| `make netlist-hashes` | that file written anew from fresh netlists, for a new release only |
| `make signoff` | every result of the eight levels from a clean checkout to GDS and the hand-off folders, the project's own checks on each, then the sign-off command on each level with the release bars, the revisions two at a time, and at the end the SHA-256 of each level's final DEF |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=` names the level),
`scripts/ir_probe.py` runs the sign-off command's IR check with a bump feed in place of the pin
feed, `scripts/hold_buffers.tcl` breaks a layout's hold buffers down by the pins that they serve,
the clock groups and the scenes that need them, with the setup slack through each (`HOLD_MARGIN`
sets the margin to class them by), `scripts/hold_gap.py` compares each endpoint's hold slack at
global routing with the final extraction's, `scripts/path_classes.tcl` gives the worst setup slack
of each class of paths on a saved layout, `scripts/clock_rule_spacing.py` lists each place on a
DEF where another net's wire or via stands inside the spacing of a clock net's rule wire, and
`scripts/changed_masks.py` lists the masks that differ between two GDS files and fails on any
outside a revision's allowance, and `scripts/match_signals.py` finds by random simulation the nets
of a new netlist that carry named nets of an old one.

## Tools

The project needs these installed tools: the `signoff` command, which is the project's sign-off
(only its SIGNOFF PASS counts as signed off); synthesis, the router, the simulator and the
equivalence checker, whose names, versions and invocations are all in `tools/` (see
`tools/README.rst`); OpenROAD for pictures, the power reports, the revisions' extraction and the
analysis scripts, KLayout for the GDS merge and the list of changed masks, Verilator, the patch
tool, and Python 3 with pytest. The ASAP7 platform is read in place from the flow installation.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers, responses, resets and arithmetic, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for chip integration, for every level
- `doc/design_review.rst`: the review table and the test or run that covers each case
- `doc/release_notes.rst`: the figures of every level, and what releases 1.7 to 1.0 contain, their figures and their known limits
