# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells of the low-power level by unit, with the SRAMs and the pin sides](doc/floorplan_lp.png)

The picture shows the low-power level's routed block, each placed cell coloured by its unit
(`make readme-picture`, which also draws release 1.0's picture `doc/floorplan.png`, the dense
level's `doc/floorplan_dense.png` and release 1.0's routed picture `doc/layout.png`). Flops and
clock gates keep their hierarchical names through synthesis, and every other cell takes the unit
of its neighbours on signal nets.

## Release 1.2

The repository holds three levels of one design, whose RTL was frozen at commit `ce3a578` with
COLS = 5:

- `comal_mxu`, release 1.0, the block for the test chip at 54% starting utilization. It was
  signed off at commit `5ba4fb5` and stays as released.
- `comal_mxu_dense`, release 1.1, the block for the production die: the same netlist in a die
  16% smaller, at 65% starting utilization. It was signed off at commit `ca7442b` and stays as
  released.
- `comal_mxu_lp`, new in release 1.2, the low-power revision of the production block: the frozen
  RTL with the define `COMAL_LOW_POWER`, which gates every SRAM clock pin and 98 rarely loaded
  register banks, in the dense level's outline with its pins, macro places, constraints and limits,
  and two power goals added.

All three levels are **signed off**. `make signoff` on a clean checkout of commit `b355dd9`, with
an empty build folder, built the three levels, ran the project's own checks on each, and ran the
sign-off command on each level with the release bars: SIGNOFF PASS for `comal_mxu` (31 checks,
with the eleven planted faults of the project's own checks), `comal_mxu_dense` (30 checks) and
`comal_mxu_lp` (30 checks), in 86 minutes (`runs/signoff_release_1_2.rst`). The frozen levels
rebuilt to their released DEFs and views. Later commits change only documents. The low-power
level's figures below come from its record run on the same layout, which the release run gave
again exactly (`runs/low_power_level.rst`), and those of the frozen levels from the release 1.1
run (`runs/signoff_release_1_1.rst`). Their energy per MAC and idle block power were read from
that run's power reports by the present power check.

| Target | Limit | `comal_mxu` (release 1.0), release 1.1 run of `ca7442b` | `comal_mxu_dense`, release 1.1 run of `ca7442b` | `comal_mxu_lp`, `--record` run on the layout of `a3754e9` | Run |
|---|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns, slack >= 0 | +122.2 ps `func`, +5,545.7 ps `shift` | +141.5 ps `func`, +5,547.3 ps `shift` | +37.0 ps `func`, +5,403.7 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps `func` | +583.6 ps `func` | +403.7 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns | +373.9 ps against the bound | +542.6 ps against the bound | +587.3 ps against the bound | sign-off slack reports |
| Hold, fast corner, both modes | slack >= 0 | `clk` +8.3 ps, `hclk` +10.4 ps | `clk` +5.8 ps, `hclk` +8.8 ps, `hclk` to `clk` in `shift` +4.0 ps | `clk` +7.1 ps, `hclk` +8.2 ps | sign-off slack reports |
| Core-domain clock skew, with the SRAM pins | 80 ps | 23.2 ps slow (22.0 ps over the registers in sign-off) | 21.4 ps slow (16.1 ps in sign-off) | 52.5 ps slow (34.6 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | 96.76% | bench run `test=sustained` |
| Standard-cell power at full load, typical corner, sign-off groups | at most 22.9 mW (low-power level) | 25.18 mW | 25.32 mW | 22.00 mW | sign-off goals check |
| Block power at full load, SRAM estimates included | at most 63.0 mW (low-power level) | 73.34 mW | 73.48 mW | 59.85 mW | sign-off goals check |
| Idle block power with the SRAM views | at most 4.0 mW (low-power level) | 31.23 mW | 31.35 mW | 2.08 mW | `make power-check` |
| Idle power | at most 12% of full load | 4.46% of 25.609 mW | 4.91% of 25.810 mW | 4.66% of 22.485 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | 55.76% | 56.08% | `make power-check` |
| Energy per MAC at full load, with the SRAM views and in standard cells | none | 1.600 pJ, 0.735 pJ | 1.606 pJ, 0.741 pJ | 1.214 pJ, 0.645 pJ | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.44% VDD, 2.04% VSS | 1.82% VDD, 1.52% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0), 17,000 um2 (dense, low-power) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan | 159.570 x 106.380 um, 16,975 um2, 65.0% at the floorplan | the dense level's die, pins and macro places | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 52,924, cell area 7,509.3 um2 | 53,090, cell area 7,498.1 um2 | 51,138, cell area 7,317.7 um2 | sign-off placement check |
| SLVT share | at most 35% of cells | 0.9% | 2.8% | 3.5% | `make vt-check` |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | M2 to M7; 0 router violations | sign-off routing check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules (44 of 216 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | sign-off drc and lvs checks |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates. The SRAM part of the low-power level's saving rests on
the kit's SRAM views, which charge every clock edge whatever the enables, and a compiled SRAM
that gates its own clock would show less of it. The standard-cell saving is given apart: 25.3 to
22.0 mW in the sign-off power check's groups, and 25.81 to 22.49 mW in the project's power check,
while the SRAM views went from 30.12 to 19.81 mW.

Closed in release 1.2: the low-power level with every target of the dense level and both
power goals, its hand-off views, pins equal to the dense level's, the release run of the three
levels, and the review rows DR-15, DR-16 and DR-18 (`doc/design_review.rst`). Nothing stands in a
pending list for any level.

Open, and written down in `doc/release_notes.rst`:

- Low-power level: the hold buffers were to be cut at their cause (review row DR-17). The SRAM
  inputs' buffers fell from 1,574 to 604, but the bank gates spread the register skew, and scan
  and register paths took as many more: 3,523 in all against the dense level's 3,472. The power
  recovery left 37.0 ps of setup slack, against 141.5 ps on the dense level
  (`runs/low_power_level.rst`).
- Low-power level: fed from eight bumps per rail about 52 um apart it drops 3.45% on VDD with the
  SRAM power that sign-off counts (1.73% at the specification's alone), and needs a bump column
  on every M9 pair, which gives 2.24% (`runs/ir_bump_probe.rst`).
- Every level: the sign-off drc check samples its windows and does not report which, so the
  coverage of the whole die cannot be shown (tool: `runs/drc_windows.rst`). The GDS holds no
  layout for the SRAMs, which chip assembly supplies. Two control mutants survive as not
  observable at the ports on each level (`runs/mutants.rst`); the testbench is locked.
- Release 1.0 only: its Liberty views leave out the wires, and its rows are not in the
  specification's order. It stays as released.

The run table and the records of each run that decided something are in `runs/`. The low-power
level's record is `runs/low_power_level.rst`.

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
which `designs/comal_mxu_lp.json` synthesizes with the define `COMAL_LOW_POWER`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/`, or `build/comal_mxu_lp/synth/` for the low-power level |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, SRAMs apart, the two ratios, energy per MAC, and for the low-power level idle block power |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | `doc/floorplan.png`, `doc/floorplan_dense.png`, `doc/floorplan_lp.png` and `doc/layout.png` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make netlist-check` | both released netlists synthesized again and compared with their hashes in `designs/released_netlists.sha256` |
| `make netlist-hashes` | that file written anew from fresh netlists, for a new release only |
| `make signoff` | every result of the three levels from a clean checkout to GDS and the hand-off folders, the project's own checks on each, then the sign-off command on each level with the release bars, the low-power level's last |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=comal_mxu_dense` or `comal_mxu_lp` for
the other levels), `scripts/ir_probe.py` runs the sign-off command's IR check with a bump feed in
place of the pin feed, and `scripts/hold_buffers.tcl` breaks a layout's hold buffers down by the
pins that they serve, the clock groups and the scenes that need them.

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
- `doc/release_notes.rst`: what releases 1.2, 1.1 and 1.0 contain, their figures and their known limits
