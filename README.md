# Comal-MXU

Comal-MXU is an FP8 matrix unit with exact accumulation, built as an ASAP7 hard macro for 900 MHz.
An output-stationary array of 8 rows by 5 columns of processing elements multiplies OCP E4M3 or
E5M2 operands exactly, sums each output over chunks of 32 in a 16-bit float, and adds every chunk
sum into an exact 96-bit fixed-point accumulator, so results do not depend on summation order. Each
output is rounded once, to FP32, when the tile is sent. Operands arrive on a 128-bit valid/ready
fill port, results leave on a 128-bit valid/ready result port, and tiles are queued over a 32-bit
AHB-Lite slave on its own 500 MHz clock.

![Placed cells by unit, with the SRAMs and the pin sides](doc/floorplan.png)

The picture shows the routed block, each placed cell coloured by its unit (`make readme-picture`,
which also draws the routed picture `doc/layout.png`). Flops keep their hierarchical names through
synthesis, and every other cell takes the unit of its neighbours on signal nets.

## Release 1.0

This is release 1.0, the block as handed to chip integration (`doc/release_notes.rst`), tagged
`v1.0` at commit `5ba4fb5`. The block is **signed off**: `make signoff` on a clean checkout of that
commit, with an empty build folder, rebuilt every result, ran the sign-off command with the release
bars and the eleven planted faults of the project's own checks, and ended SIGNOFF PASS with 31
checks; the project's own checks passed in the same run (`runs/signoff_release_1_0.rst`). The
figures below come from that run. The RTL is frozen at commit `ce3a578` with COLS = 5, and changed
since only as the layout review allowed (`doc/design_review.rst`, row LR-5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, SS 0.63 V 100 C | 1.111 ns, slack >= 0 | +122.2 ps in `func` (slow corner); +5,545.7 ps in `shift` at 10 ns | sign-off slack check |
| Fabric clock `hclk`, setup | 2.0 ns, slack >= 0 | +583.7 ps in `func` (slow corner); +5,545.1 ps in `shift` | sign-off slack reports |
| Crossings between the clocks | at most 1 ns | +373.9 ps against the 1 ns bound (slow corner) | sign-off slack reports |
| Hold, every corner | slack >= 0 | `clk` +8.3 ps, `hclk` +10.4 ps, fast corner, the same in both modes | sign-off slack reports |
| Core-domain clock skew | 80 ps | 23.2 ps slow over every clk register and SRAM clock pin; 22.0 ps in sign-off | `make skew-check`; sign-off clocks check |
| Sustained MAC efficiency, M = 8, K = 1024 | at least 95% | 96.76% | bench run `test=sustained` |
| Idle power | at most 12% of full load | 4.46% (1.143 of 25.609 mW) | `make power-check` |
| Half-load power, M = 4 | at most 60% of full load | 55.74% | `make power-check` |
| Static IR drop, typical corner | 3% per rail | 2.10% VDD, 1.98% VSS, fed over the M9 pins | sign-off ir check |
| Outline | 1.5:1 at 54% starting utilization, die at most 20,310 um2 | 174.528 x 116.370 um, 20,310 um2; 54.0% of the core at the floorplan | sign-off goals check; runs/rtl_freeze.rst |
| Placed cells | about 50,000 | 52,924 without taps and fill, 60.4% of the core with macros and taps | sign-off placement check |
| SLVT share | at most 35% of cells | 0.9% | `make vt-check` |
| Routing layers | signals to M7, supply on M8 and M9 | signals on M2 to M7; 0 router violations | sign-off routing check |
| DRC and LVS | no error class beyond a stock block's | none beyond stock rules; LVS passes | sign-off drc and lvs checks |

The hold figures are after the ECO stage, which repaired 89 ps of shift-mode hold misses between
the clocks (`runs/eco_stage.rst`). SRAM timing and power rest on typical-only views and the
specification's power figures, so the figures that involve them are estimates.

Closed in this release: every target above, the ECO stage, the timed scan enable in shift mode,
the hand-off folder with committed LEF, Liberty and SDC views that sign-off holds equal to the
build, and a sign-off fault for every bad input of the project's own checks. Nothing stands in a
pending list. Open, and written down in `doc/release_notes.rst`: the DRC check samples 44 of the
die's 216 windows; with the chip's bumps about 52 um apart and the SRAM power as the sign-off
command counts it, the drop inside the block would exceed 3% (`runs/grid_drc_ir.rst`); the GDS
holds no layout for the SRAMs, which chip assembly supplies; two control mutants survive as not
observable at the ports (`runs/mutants.rst`). The run table and the records of each run that
decided something are in `runs/`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the four-state reset run, the flow through placement with its floorplan check, a scan
shift through every chain of the placed netlist, the equivalence proof of the placed netlist
against the RTL, and the sign-off command's early run on the placed design. It ends with a line
giving the passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/comal_mxu/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/comal_mxu/layout/` |
| `make route` | clock tree and routing |
| `make eco` | the ECO stage on the routed block: both modes at both corners, repair by sizing and buffering |
| `make eco-trial` | the ECO stage on a copy of the routed block with a planted hold violation |
| `make final` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/comal_mxu/final/` |
| `make checks` | scan shift, four-state reset run, SLVT share and core-domain skew |
| `make power-check` | power of the idle, half-load and sustained workloads at the typical corner, and the two ratios |
| `make handoff` | the hand-off folder `build/comal_mxu/handoff/`, with `MANIFEST.txt` naming each file's rule and the commit |
| `make views` | the hand-off folder, and the committed text views in `views/` rewritten from it |
| `make readme-picture` | `doc/floorplan.png` and `doc/layout.png` |
| `make signoff-record` | every result, then the sign-off command with `--record`, which renews `runs/signoff.csv` |
| `make signoff` | every result from a clean checkout to GDS and the hand-off folder, the project's own checks, then the sign-off command with the release bars |

Each stage is redone only when the contents of its inputs change.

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
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review table and the test or run that covers each case
- `doc/release_notes.rst`: what release 1.0 contains, its figures and its known limits
