# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz,
with a speed grade at 1.1 GHz.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells of the speed grade by unit, with the SRAMs and the pin sides](doc/floorplan_1100.png)

The picture shows the speed grade's routed block, each placed cell coloured by its unit
(`make readme-picture`, which also draws release 1.0's picture `doc/floorplan.png`, the dense
level's `doc/floorplan_dense.png`, the low-power level's `doc/floorplan_lp.png` and release 1.0's
routed picture `doc/layout.png`). Flops and clock gates keep their hierarchical names through
synthesis, and every other cell takes the unit of its neighbours on signal nets.

## Release 1.3

The repository holds four levels of one design, whose RTL was frozen at commit `ce3a578` with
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
- `comal_mxu_1100`, new in release 1.3, the speed grade of the production block: the low-power
  level's RTL closed at a core clock of 909 ps (1.1 GHz) at the same slow corner, in the same die
  with the same pins and macro places, so a chip can take either block. No RTL change was needed.

All four levels are **signed off**. `make signoff` on a clean checkout of commit `c4b0e9c`, with
an empty build folder, built the four levels, ran the project's own checks on each, and ran the
sign-off command on each level with the release bars: SIGNOFF PASS for `comal_mxu` (31 checks,
with the eleven planted faults of the project's own checks), `comal_mxu_dense`, `comal_mxu_lp` and
`comal_mxu_1100` (30 checks each), in 93 minutes (`runs/signoff_release_1_3.rst`). The released
levels rebuilt to their released DEFs and views, and the speed grade to the layout of its record
run. Later commits change documents, the hold-buffer report and the Makefile's export of the flow
folder, and none of them changes a build result. The speed grade's figures below come from the
release run, which gave the figures of its record run on that layout again exactly, those of the
low-power level from its record run (`runs/low_power_level.rst`), and those of the frozen levels
from the release 1.1 run (`runs/signoff_release_1_1.rst`).

| Target | Limit | `comal_mxu` (release 1.0), release 1.1 run of `ca7442b` | `comal_mxu_dense`, release 1.1 run of `ca7442b` | `comal_mxu_lp`, `--record` run on the layout of `a3754e9` | `comal_mxu_1100`, layout of `77aec55`, release 1.3 run of `c4b0e9c` | Run |
|---|---|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns (0.909 ns for `comal_mxu_1100`), slack >= 0 | +122.2 ps `func`, +5,545.7 ps `shift` | +141.5 ps `func`, +5,547.3 ps `shift` | +37.0 ps `func`, +5,403.7 ps `shift` | +46.3 ps `func`, +5,549.8 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps `func` | +583.6 ps `func` | +403.7 ps `func` | +549.8 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns (0.909 ns for `comal_mxu_1100`) | +373.9 ps against the bound | +542.6 ps against the bound | +587.3 ps against the bound | +455.9 ps against the bound | sign-off slack reports |
| Hold, fast corner, both modes | slack >= 0 | `clk` +8.3 ps, `hclk` +10.4 ps | `clk` +5.8 ps, `hclk` +8.8 ps, `hclk` to `clk` in `shift` +4.0 ps | `clk` +7.1 ps, `hclk` +8.2 ps | `clk` +1.8 ps, `hclk` +5.3 ps | sign-off slack reports |
| Core-domain clock skew, with the SRAM pins | 80 ps | 23.2 ps slow (22.0 ps over the registers in sign-off) | 21.4 ps slow (16.1 ps in sign-off) | 52.5 ps slow (34.6 ps in sign-off) | 69.2 ps slow (42.3 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | 96.76% | 96.76% | bench run `test=sustained` |
| Standard-cell power at full load, typical corner, sign-off groups | at most 22.9 mW (low-power level), 29.6 mW (speed grade) | 25.18 mW | 25.32 mW | 22.00 mW | 26.50 mW | sign-off goals check |
| Block power at full load, SRAM estimates included | at most 63.0 mW (low-power level), 76.0 mW (speed grade) | 73.34 mW | 73.48 mW | 59.85 mW | 72.57 mW | sign-off goals check |
| Idle block power with the SRAM views | at most 4.0 mW (low-power level and speed grade) | 31.23 mW | 31.35 mW | 2.08 mW | 2.24 mW | `make power-check` |
| Idle power | at most 12% of full load | 4.46% of 25.609 mW | 4.91% of 25.810 mW | 4.66% of 22.485 mW | 4.49% of 26.900 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | 55.76% | 56.08% | 56.06% | `make power-check` |
| Energy per MAC at full load, with the SRAM views and in standard cells | none | 1.600 pJ, 0.735 pJ | 1.606 pJ, 0.741 pJ | 1.214 pJ, 0.645 pJ | 1.195 pJ, 0.632 pJ | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.44% VDD, 2.04% VSS | 1.82% VDD, 1.52% VSS | 2.22% VDD, 1.85% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0), 17,000 um2 (the other levels) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan | 159.570 x 106.380 um, 16,975 um2, 65.0% at the floorplan | the dense level's die, pins and macro places | the dense level's die, pins and macro places | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 52,924, cell area 7,509.3 um2 | 53,090, cell area 7,498.1 um2 | 51,138, cell area 7,317.7 um2 | 50,259, cell area 7,232.4 um2 | sign-off placement check |
| SLVT share | at most 35% of cells | 0.9% | 2.8% | 3.5% | 9.4% | `make vt-check` |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | sign-off routing check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules (44 of 216 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | sign-off drc and lvs checks |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates. The SRAM part of the low-power level's saving rests on
the kit's SRAM views, which charge every clock edge whatever the enables, and a compiled SRAM
that gates its own clock would show less of it.

Closed in release 1.3: the speed grade with every target of the low-power level at 909 ps and
both of its power goals, with no RTL change and no global-routing overflow, its hold buffers cut
from 3,669 to 1,425 with 13 (0.9%) not needed at the final extraction, its hand-off views with
the dense level's pins, the release run of the four levels, and the review rows DR-19 to DR-22
(`doc/design_review.rst`). Nothing stands in a pending list for any level.

Open, and written down in `doc/release_notes.rst`:

- Speed grade: hold at the fast corner is met with 1.8 ps in sign-off, and the layout's own
  extraction reads the worst setup path about 10 ps worse than sign-off, for a cause not traced
  (`runs/speed_grade.rst`).
- Speed grade: fed from eight bumps per rail about 52 um apart it drops 4.20% on VDD and 3.35%
  on VSS with the SRAM power that sign-off counts, and needs a bump column on every M9 pair,
  which gives 2.73% on VDD (`runs/ir_bump_probe.rst`).
- Low-power level: its hold buffers were not cut at their cause (review row DR-17), and it
  needs the same bump column (2.24%).
- Every level: the sign-off drc check samples its windows and does not report which, so the
  coverage of the whole die cannot be shown (tool: `runs/drc_windows.rst`). The GDS holds no
  layout for the SRAMs, which chip assembly supplies. Two control mutants survive as not
  observable at the ports on each level (`runs/mutants.rst`); the testbench is locked.
- Release 1.0 only: its Liberty views leave out the wires, and its rows are not in the
  specification's order. It stays as released.

The run table and the records of each run that decided something are in `runs/`. The speed
grade's record is `runs/speed_grade.rst`, and the low-power level's `runs/low_power_level.rst`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests and, for every level, the sign-off command's function checks
(lock, design, bench, coverage, mutants) and the four-state reset run. Those of `comal_mxu` also
cover `comal_mxu_dense`, which has the same design file and RTL. For the released levels it
synthesizes both netlists again and requires each to equal its released SHA-256 in
`designs/released_netlists.sha256` (`make netlist-check`). Their placement, scan shift,
equivalence proofs and early runs are left to the release run (`make signoff`). For the speed
grade `comal_mxu_1100` it runs its synthesis and placement with the floorplan check, a scan shift
through every chain of the placed netlist, the equivalence proof of the placed netlist against the
RTL, and the sign-off command's early run on the placed design. Two function checks run at a time
on four cores each, one in the background with its own log in `build/ci/`. It ends with a line
giving the passed and failed steps, and took about 12 minutes on eight cores.

The layout targets build release 1.0 by default. `LEVEL=comal_mxu_dense` on the make command line
builds the dense level instead, in `build/comal_mxu_dense/`, from the same synthesized netlist.
`LEVEL=comal_mxu_lp` builds the low-power level in `build/comal_mxu_lp/`, from its own netlist,
which `designs/comal_mxu_lp.json` synthesizes with the define `COMAL_LOW_POWER`, and
`LEVEL=comal_mxu_1100` builds the speed grade in `build/comal_mxu_1100/`, from the netlist that
`designs/comal_mxu_1100.json` synthesizes with the same define at 909 ps.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/`, or `build/LEVEL/synth/` for the low-power level and the speed grade |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, SRAMs apart, the two ratios, energy per MAC, and for the low-power level and the speed grade idle block power |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | `doc/floorplan.png`, `doc/floorplan_dense.png`, `doc/floorplan_lp.png`, `doc/floorplan_1100.png` and `doc/layout.png` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make netlist-check` | both released netlists synthesized again and compared with their hashes in `designs/released_netlists.sha256` |
| `make netlist-hashes` | that file written anew from fresh netlists, for a new release only |
| `make signoff` | every result of the four levels from a clean checkout to GDS and the hand-off folders, the project's own checks on each, then the sign-off command on each level with the release bars, the low-power level's and the speed grade's last |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=comal_mxu_dense`, `comal_mxu_lp` or
`comal_mxu_1100` for the other levels), `scripts/ir_probe.py` runs the sign-off command's IR check
with a bump feed in place of the pin feed, `scripts/hold_buffers.tcl` breaks a layout's hold
buffers down by the pins that they serve, the clock groups and the scenes that need them, with the
setup slack through each, `scripts/hold_gap.py` compares each endpoint's hold slack at global
routing with the final extraction's, and `scripts/path_classes.tcl` gives the worst setup slack of
each class of paths on a saved layout.

## Tools

The project needs these installed tools: the `signoff` command, which is the project's sign-off
(only its SIGNOFF PASS counts as signed off); synthesis, the router, the simulator and the
equivalence checker, whose names, versions and invocations are all in `tools/` (see
`tools/README.rst`); OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with
pytest. The ASAP7 platform is read in place from the flow installation.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers, responses, resets and arithmetic, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for chip integration, for every level
- `doc/design_review.rst`: the review table and the test or run that covers each case
- `doc/release_notes.rst`: what releases 1.3, 1.2, 1.1 and 1.0 contain, their figures and their known limits
