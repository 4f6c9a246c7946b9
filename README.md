# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz,
with a speed grade at 1.1 GHz, two mask revisions of it for a die that orders its base layers
before its metal, a smaller full-mask revision with right-sized A banks, and a metal-only revision
of that one.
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

## Release 1.6

Release 1.6 is signed off. Its `make signoff` run on a clean checkout of commit `9352a69` with an
empty build folder rebuilt all eight levels, the seven earlier ones to their released DEFs and B1
to `8a733fa6…`, with every level's committed views equal to those rebuilt, ran the project's own
checks on each, and gave SIGNOFF PASS on every level with the release bars in 92 minutes
(`runs/signoff_release_1_6.rst`, which lists each level's DEF hash from the run).

The repository holds eight levels of one design, whose RTL was frozen at commit `ce3a578` with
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
- `comal_mxu_b0`, release 1.5, the next full-mask revision of the production block: A1's
  function, with the A banks in single-port 128x64 SRAMs under the define `COMAL_A_BANK_128`
  (at five columns a segment holds 128 k-steps, so the A banks never addressed the upper half of
  a 256x64), in a die derived again at 65% starting utilization, 7.0% smaller than A0's, with
  A0's spare plan and at least 6 ps of hold at 909 ps. It was signed off at commit `79b76e0` and
  stays as released.
- `comal_mxu_b1`, new in release 1.6, a metal-only revision of B0 that adds two directed roundings
  per tile. With bit `ENABLE` (bit 0) of register `DIRECTED` at 0x01C set, the tiles queued after
  it round their FP32 results toward plus infinity if bit `UP` (bit 1) is 1 and toward minus
  infinity if it is 0. It is made from B0's final routed database with B0's spare cells, and its
  new wiring is held to M2 to M5, so it may change the masks of M2 to M5 and V1 to V4 alone.

Release 1.5 was signed off. Its `make signoff` run on a clean checkout of commit `79b76e0` with an
empty build folder rebuilt all seven levels of that release, each with its committed views equal
to those rebuilt (sign-off's `rebuilt` check) and A0 to its released DEF `53e1ff96…`, ran the
project's own checks on each, and gave SIGNOFF PASS on every level with the release bars in 88
minutes (`runs/signoff_release_1_5.rst`). B0's changes to the layout scripts are behind settings
that no released level sets, its RTL change is under a define that no released level sets, and in
that run every released netlist, A1's patched copy's included, equalled its hash. B1's RTL change
is a patch that make applies to B1's own copy of the sources, and the netlist check now holds
B0's netlist to its hash too.

The table gives release 1.0's block and the two newest production levels. The figures of the
other released levels, each with the run that made it, are in `doc/release_notes.rst`, section
"Figures of the released levels".

| Target | Limit | `comal_mxu` (release 1.0), release 1.1 run of `ca7442b` | `comal_mxu_b0`, `--record` run on the layout of `acc7dc3` (release 1.5 run of `79b76e0`) | `comal_mxu_b1`, `--record` run on the layout of `d1d11f8` | Run |
|---|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns (0.909 ns for B0 and B1), slack >= 0 | +122.2 ps `func`, +5,545.7 ps `shift` | +38.8 ps `func`, +5,597.4 ps `shift` | +38.8 ps `func`, +5,568.0 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps `func` | +625.3 ps `func` | +568.0 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns (0.909 ns at 909 ps) | +373.9 ps against the bound | +510.8 ps against the bound | +510.6 ps against the bound | sign-off slack reports |
| Hold, fast corner, both modes | slack >= 0 (at least 6 ps for B0 and B1) | `clk` +8.3 ps, `hclk` +10.4 ps | `clk` +6.1 ps (`shift` +6.3 ps), `hclk` +9.5 ps | `clk` +6.0 ps (6.004, both modes), `hclk` +9.4 ps | sign-off slack reports |
| Core-domain clock skew, with the SRAM pins | 80 ps | 23.2 ps slow (22.0 ps over the registers in sign-off) | 60.7 ps slow (32.5 ps in sign-off) | 60.7 ps slow (32.5 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | 96.76% | bench run `test=sustained` |
| Standard-cell power at full load, typical corner, sign-off groups | at most 29.6 mW (B0 and B1) | 25.18 mW | 26.60 mW | 26.61 mW | sign-off goals check |
| Block power at full load, SRAM estimates included | at most 76.0 mW (B0 and B1) | 73.34 mW | 73.90 mW | 73.90 mW | sign-off goals check |
| Idle block power with the SRAM views | at most 4.0 mW (B0 and B1) | 31.23 mW | 2.54 mW | 2.54 mW | `make power-check` |
| Idle power | at most 12% of full load | 4.46% of 25.609 mW | 5.62% of 26.763 mW | 5.62% of 26.767 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | 56.06% | 56.06% | `make power-check` |
| Energy per MAC at full load, with the SRAM views and in standard cells | none | 1.600 pJ, 0.735 pJ | 1.192 pJ, 0.629 pJ | 1.192 pJ, 0.629 pJ | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.21% VDD, 2.13% VSS | 2.21% VDD, 2.13% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0), 16,000 um2 (B0 and B1) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan | 153.846 x 102.600 um, 15,785 um2, 65.0% at the floorplan and 72.0% after the ECO stage; the dense level's pin edges and order | B0's outline, pins and pin order (sign-off frozen check), 72.0% utilization | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 52,924, cell area 7,509.3 um2 | 50,602 with 581 spares, cell area 7,259.9 um2 | B0's cells, none added, removed, moved or resized; 58 of the 581 spares joined | sign-off placement and frozen checks; `make vt-check` |
| SLVT share | at most 35% of cells | 0.9% | 11.6% | 11.6% (B0's cells) | `make vt-check` |
| Hold buffers not needed for 6 ps of hold at the final extraction | at most 10% (B0 and B1) | | 91 of 1,426 (6.4%) | B0's hold buffers; none added | `scripts/hold_buffers.tcl` with `HOLD_MARGIN=6` |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; new wiring on M2 to M5 alone, 130 nets touched, 0 router violations | sign-off routing check |
| Metal inside the clock rule's spacing | none (B1) | | | none (0 places, no router warning) | router log; `make clock-spacing` |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules (44 of 216 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | sign-off drc and lvs checks |
| Masks changed against B0 | at most M2 to M5 and V1 to V4 (B1), with every base layer, M1, M6 to M9 and V5 to V8 kept | | | M2 to M5 and V1 to V4 (eight); base layers, M1, V5 to V8 and M6 to M9 unchanged | `make changed-masks`; sign-off frozen check |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates. The SRAM part of the low-power level's saving rests on
the kit's SRAM views, which charge every clock edge whatever the enables, and a compiled SRAM
that gates its own clock would show less of it.

Closed for release 1.6, by the release run of `9352a69`: the metal-only revision B1 with the
register `DIRECTED` and rounding down and up per tile, made from B0's final routed database with 58
of its spares and no cell added, removed, moved or resized, at every target of B0 with its locked
limits (setup +38.8 ps, hold +6.0 ps, standard-cell power 26.61 mW, block power 73.90 mW), its old
wiring kept and its new wiring on M2 to M5, eight masks against A1's twelve, no metal inside the
clock rule's spacing, the spacing script that finds all 20 of A1's places, hold of B1 against B0
endpoint by endpoint, the reference model, bench runs and review rows DR-32 to DR-36, the ECO
stage's put-back trial, the shift-mode path classes, and CI with B1's steps.

Closed for release 1.5, by the release run of `79b76e0`: the base revision B0 with 128x64 A banks
in a die of 15,785 um2, 7.0% smaller than A0's, at every target of A0 with its locked limits
(setup +38.8 ps, hold +6.1 ps, standard-cell power 26.60 mW, block power 73.90 mW with the A banks
at 3.06 mW each), its own constraints with the SRAM derate on the A banks, A0's spare plan on its
floorplan, 91 of its 1,426 hold buffers (6.4%) not needed for 6 ps once the ECO stage puts back
only the removed buffers that paths need, full scan, equivalence, both benches, coverage and
mutants, its bump feed, CI with B0 in place of A0's placement steps (689 s), A1's 20 places of
metal inside the clock rule's spacing written down (`doc/design_review.rst`, rows DR-27 to DR-31),
and the release run of the seven levels with SIGNOFF PASS on each.

Open, and written down in `doc/release_notes.rst`:

- Metal-only revision B1: its hold at the fast corner is met with 0.004 ps over the 6 ps goal in
  sign-off (+6.004 ps), at a scan input that the change did not touch and moved by 0.06 ps. Its
  frozen check leaves M1 out of the held layers, since the check reads the V1 vias with M1; the M1
  mask is held by `make changed-masks` instead. The project's own equivalence run of its final
  netlist gives no answer, as A1's does, so B1 rests on sign-off's `equiv` and `rtl` checks and on
  the proof of its synthesized netlist. Its directed increment, from `toward_zero` to
  `out_value[30]`, is the block's second worst setup path at +39.7 ps (`runs/mask_revision_b1.rst`).
- Base revision B0: it does not fit A0's footprint, and fed from bumps it needs a column on every
  M9 pair, which gives 2.74% on VDD with 0.26 points of margin. Its hold at the fast corner is met
  with 0.1 ps over the 6 ps goal in sign-off (+6.1 ps), 0.4 ps under the ECO stage's reading.
- Metal-only revision A1: after the splice the router warns of metal inside the clock tree's
  non-default spacing at 20 places, all of which `make LEVEL=comal_mxu_a1 clock-spacing` finds
  between clock wires and touched nets. Sign-off analyzes no coupling onto the clock, and
  the crosstalk was not analyzed (`runs/mask_revisions.rst`).
- Metal-only revision A1: the project's own equivalence run of A1's final netlist against its RTL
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
(lock, design, bench, coverage, mutants) and the four-state reset run. `comal_mxu_dense` shares
the RTL of `comal_mxu`, and `comal_mxu_a0` that of `comal_mxu_1100`, so their checks cover both.
The metal-only revisions A1 and B1 are checked on their patched copies of the sources with the
rounding-mode bench, and their synthesized netlists are proved equal to their RTL (`make
LEVEL=comal_mxu_a1 equiv-synth`, and the same for B1). The released netlists, A1's and B0's
included, are synthesized again and held to their hashes (`make netlist-check`). B0 is also placed
with its spare cells and checked against its floorplan, shifted through every chain, proved equal
to its RTL after placement and given the sign-off command's early run. The other levels' placement,
scan shift, equivalence proofs and early runs are left to the release run (`make signoff`). CI ends
with a line giving the passed and failed steps. On a clean checkout of commit `80c4284`, before
B1's steps were added, it ran its 20 steps in 689 s (about 11 minutes), 20 passed and 0 failed.
With B1's steps, on a clean checkout of `cc22942` with an empty home folder, it ran its 26 steps
in 1,387 s (about 23 minutes, while the release run used the same machine), 26 passed and 0 failed.

The layout targets build release 1.0 by default. `LEVEL=` on the make command line picks another
level, which is built in `build/LEVEL/`. The dense level is laid out from release 1.0's netlist,
and every other level from its own, which its design file in `designs/` synthesizes.
`LEVEL=comal_mxu_a1` builds the metal-only revision A1 from A0's final routed database. `make
LEVEL=comal_mxu_a1 eco` runs its netlist patch (`eco/comal_mxu_a1.tcl`), routes the touched nets
alone, splices their wiring into the patched DEF, checks the result and times it, after which
`final`, `views`, `checks` and the other targets work as for every level. `LEVEL=comal_mxu_b1`
builds the metal-only revision B1 in the same way from B0's final routed database, with its
netlist patch `eco/comal_mxu_b1.tcl` and its RTL patch `eco/comal_mxu_b1.patch` applied on A1's
copy of the sources (`make b1-source` or `make LEVEL=comal_mxu_b1 eco-source`). Build the base
level of each metal-only revision first. The release notes describe each level's sources,
defines and settings.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/`, or `build/LEVEL/synth/` for the other levels but the dense one |
| `make eco-source` | a metal-only revision's copy of the sources with its patch applied, in `build/LEVEL/source/` (B1's patch goes on top of A1's) |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make eco-put-back-trial` | the ECO stage on a copy of B0's routed block with a planted insertion that leaves a load on its old net, which passes only when the stage stops with its error |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew, for a metal-only revision the masks that it changes against its base level (`make changed-masks`), and for B1 the places inside the clock rule's spacing (`make clock-spacing`) |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, SRAMs apart, the two ratios, energy per MAC, and idle block power from the low-power level on |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | the pictures of the levels in `doc/` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make netlist-check` | the released netlists, A1's and B0's included, synthesized again and compared with their hashes in `designs/released_netlists.sha256`, and A0's with the speed grade's |
| `make netlist-hashes` | that file written anew from fresh netlists, for a new release only |
| `make signoff` | every result of the eight levels from a clean checkout to GDS and the hand-off folders, the project's own checks on each, then the sign-off command on each level with the release bars, the revisions two at a time, and at the end the SHA-256 of each level's final DEF |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=` names the level),
`scripts/ir_probe.py` runs the sign-off command's IR check with a bump feed in place of the pin
feed, `scripts/hold_buffers.tcl` breaks a layout's hold buffers down by the pins that they serve,
the clock groups and the scenes that need them, with the setup slack through each (`HOLD_MARGIN`
sets the margin to class them by), `scripts/hold_gap.py` compares each endpoint's hold slack at
global routing with the final extraction's, `scripts/path_classes.tcl` gives the worst setup slack
of each class of paths on a saved layout, and `scripts/clock_rule_spacing.py` lists each place on a
DEF where another net's wire or via stands inside the spacing of a clock net's rule wire.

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
- `doc/release_notes.rst`: the figures of the released levels, and what releases 1.6 to 1.0 contain, their figures and their known limits
