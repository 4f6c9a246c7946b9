# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells of release 1.0 by unit, with the SRAMs and the pin sides](doc/floorplan.png)

The picture shows release 1.0's routed block, each placed cell coloured by its unit
(`make readme-picture`, which also draws the dense level's picture `doc/floorplan_dense.png`
and the routed picture `doc/layout.png`). Flops keep their hierarchical names through synthesis,
and every other cell takes the unit of its neighbours on signal nets.

## Release 1.1

The repository holds two layouts of one netlist, frozen at commit `ce3a578` with COLS = 5 and
changed since only as the layout review allowed (`doc/design_review.rst`, row LR-5):

- `comal_mxu`, release 1.0, the block for the test chip at 54% starting utilization. It was
  signed off at commit `5ba4fb5` and stays as released. Its layout and its committed views are
  rebuilt unchanged.
- `comal_mxu_dense`, new in release 1.1, the block for the production die: the same netlist,
  ports, constraints and limits in a die 16% smaller, at 65% starting utilization, with the PE
  rows fenced into their halves and the fabric clock's tree built to the core clock's delay.

Both levels are **signed off**. `make signoff` on a clean checkout of commit `ca7442b`, with an
empty build folder, built both levels, ran the project's own checks on each, and ran the sign-off
command on each level with the release bars: SIGNOFF PASS for `comal_mxu` (31 checks, with the
eleven planted faults of the project's own checks) and for `comal_mxu_dense` (29 checks)
(`runs/signoff_release_1_1.rst`). The figures below come from that run. Release 1.0 was first
signed off at commit `5ba4fb5` (`runs/signoff_release_1_0.rst`), and this run rebuilt its layout
and its committed views unchanged. Later commits change only documents.

| Target | Limit | `comal_mxu` (release 1.0) | `comal_mxu_dense` | Run |
|---|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns, slack >= 0 | +122.2 ps `func`, +5,545.7 ps `shift` | +141.5 ps `func`, +5,547.3 ps `shift` | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps `func` | +583.6 ps `func` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns | +373.9 ps against the bound | +542.6 ps against the bound | sign-off slack reports |
| Hold, fast corner | slack >= 0 | `clk` +8.3 ps, `hclk` +10.4 ps | `clk` +5.8 ps, `hclk` +8.8 ps, `hclk` to `clk` in `shift` +4.0 ps | sign-off slack reports |
| Core-domain clock skew | 80 ps | 23.2 ps slow (22.0 ps in sign-off) | 21.4 ps slow (16.1 ps in sign-off) | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | 96.76% | bench run `test=sustained` |
| Idle power | at most 12% of full load | 4.46% of 25.609 mW | 4.91% of 25.810 mW | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | 55.76% | `make power-check` |
| Static IR drop, typical corner, fed over the M9 pins | 3% per rail | 2.10% VDD, 1.98% VSS | 2.44% VDD, 2.04% VSS | sign-off ir check |
| Outline | 1.5:1; die at most 20,310 um2 (1.0) and 17,000 um2 (dense) | 174.528 x 116.370 um, 20,310 um2, 54.0% at the floorplan | 159.570 x 106.380 um, 16,975 um2, 65.0% at the floorplan | sign-off goals check; floorplan check |
| Placed cells | about 50,000 | 52,924, cell area 7,509.3 um2 | 53,090, cell area 7,498.1 um2 | sign-off placement check |
| SLVT share | at most 35% of cells | 0.9% | 2.8% | `make vt-check` |
| Routing layers | signals to M7, supply on M8 and M9 | M2 to M7; 0 router violations | M2 to M7; 0 router violations | sign-off routing check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules (44 of 216 windows); LVS passes | none beyond stock rules (36 of 176 windows); LVS passes | sign-off drc and lvs checks |

SRAM timing and power rest on typical-only views and the specification's power figures, so the
figures that involve them are estimates.

Closed in release 1.1: the dense level with every target above, its hand-off views with the wires
in their arcs, the PE rows fenced into the specification's halves, the fabric clock's tree at the
core clock's delay (no ECO repair in either mode), and the review rows DR-11 to DR-14 and RR-1
to RR-8 but RR-7 (`doc/design_review.rst`). Nothing stands in a pending list for either level.

Open, and written down in `doc/release_notes.rst`:

- Both levels: the sign-off drc check samples its windows and does not report which, so the
  coverage of the whole die cannot be shown (tool: `runs/drc_windows.rst`). The GDS holds no
  layout for the SRAMs, which chip assembly supplies. Two control mutants survive as not
  observable at the ports (`runs/mutants.rst`).
- Fed from bumps, eight bumps per rail about 52 um apart keep both levels within 3% only at the
  specification's SRAM power alone (1.85% for 1.0, 1.86% dense). With the SRAM power as the
  sign-off command counts it, which counts the SRAMs twice, they give 4.80% (1.0) and 4.58%
  (dense), and the dense level needs a bump on every M9 strap every 58.2 um (2.99%)
  (`runs/ir_bump_probe.rst`).
- Release 1.0 only: its Liberty views leave out the wires, and its rows are not in the
  specification's order. It stays as released, and the integration notes give its arcs with the
  wires.

The run table and the records of each run that decided something are in `runs/`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the four-state reset run, the flow through placement with its floorplan
check, a scan shift through every chain of the placed netlist, the equivalence proof of the
placed netlist against the RTL, and the sign-off command's early run on the placed design. It
then places the dense level with its floorplan check and runs the early check on it. It ends
with a line giving the passed and failed steps.

The layout targets build release 1.0 by default. `LEVEL=comal_mxu_dense` on the make command line
builds the dense level instead, in `build/comal_mxu_dense/`, from the same synthesized netlist.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/LEVEL/layout/`, with the floorplan check |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/LEVEL/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, and the two ratios |
| `make corner-power` | power of the sustained workload at the slow, typical and fast corners |
| `make handoff` | the hand-off folder `build/LEVEL/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the level's committed text views in `views/` rewritten from it |
| `make readme-picture` | `doc/floorplan.png`, `doc/floorplan_dense.png` and `doc/layout.png` |
| `make signoff-record` | the level's results, then the sign-off command with `--record`, which renews its rows of `runs/signoff.csv` |
| `make signoff` | every result of both levels from a clean checkout to GDS and the hand-off folders, the project's own checks on both, then the sign-off command on each level with the release bars |

Each stage is redone only when the contents of its inputs change. `scripts/read_views.tcl` reads a
level's committed views as chip integration would (`LEVEL=comal_mxu_dense` for the dense level),
and `scripts/ir_probe.py` runs the sign-off command's IR check with a bump feed in place of the
pin feed.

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
- `doc/integration.rst`: notes for chip integration, for both levels
- `doc/design_review.rst`: the review table and the test or run that covers each case
- `doc/release_notes.rst`: what releases 1.1 and 1.0 contain, their figures and their known limits
