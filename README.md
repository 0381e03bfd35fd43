# Anjouan-PDS

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor, hardened as one flat block (`pds_top`) on IHP SG13G2. It
takes one 12-bit pixel of a color-polarization mosaic per 133 MHz pixel clock
and emits, for every pixel, the four angle intensities of its color with the
degree and angle of linear polarization. A line buffer of twelve 256x48 SRAMs
feeds a 5x5 window to a small interpolation network, angle reconciliation, a
CORDIC and a noise-aware DoLP unit. An APB3 register file on its own clock
holds the weights, noise coefficients and line width.

<img src="runs/place.png" width="480" alt="placed layout: SRAM columns in the north-west, datapath to the east">

The block is not signed off. The flow is closed through placement. The clock
tree stage runs but misses insertion delay and skew, and routing does not yet
converge (runs record 05); GDS and the whole sign-off run are the next work.

## Targets and results

Layout figures come from commit a0c2aaa; the RTL and the flow's placement
are unchanged since. Bench, coverage and mutant figures come from commit
701700b.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup
uncertainty, at placement with ideal clocks, so it is an estimate until the
clock tree and extraction.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock | 7.518 ns | WNS +0.273 ns, TNS 0 at placement | [04](runs/04-placement-baseline.rst) |
| throughput | at least 0.9999 pixel/cycle | 1.000000 | bench `test=workload` |
| latency | at most 2 lines + 28 cycles (4924) | 4924 cycles at W = 2448 | bench `test=workload` |
| size | about 31,000 cells, HIDDEN 1 to 3 | 33,924 placed cells at HIDDEN 1 | [03](runs/03-hidden-sweep.rst) |
| utilization | 53% | 53.0% at floorplan, 54.3% placed | [04](runs/04-placement-baseline.rst) |
| outline | width 1.6 times height | 2084.64 x 1311.66 um | [04](runs/04-placement-baseline.rst) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20, no survivor | `make function` |
| coverage | 90% of lines and branches | passed | `make function` |
| APB clock 20 ns, scan shift 40 ns | | constraints in place, not yet timed after placement | |
| insertion delay, skew | 3.0 ns, 0.6 ns | 3.277 ns, 0.745 ns at the clock tree stage (missed) | [05](runs/05-clock-tree-and-first-route.rst) |
| hold buffers | under 8% of cell area | 10,104 um2, 1.7%, at the clock tree stage | [05](runs/05-clock-tree-and-first-route.rst) |
| routing | no overflow, no DRC | global route overflow 4,865; detailed route stopped | [05](runs/05-clock-tree-and-first-route.rst) |
| transition, IR drop, idle power | see doc/plan.rst, Budgets | not measured: no routed database | |

## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the bit-exact reference model and its cases, the
full-size RTL at HIDDEN 1, the self-checking bench (twelve runs, all passing),
coverage and mutants in CI, the constraints for both modes and the flow through
placement with its floorplan check.

Open, each listed in signoff/pending: the clock tree's insertion and skew,
routing (the capture registers must stay at their own SRAM's pins), GDS and
every check that needs them; the scan shift simulation, the four-state reset
simulation and the other own measurements. The locked limits plan 62,000
cells, twice the statement of work's figure; this is listed too.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It checks that the committed cases equal the model's output, runs
`signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
holds the placed design to the floorplan and scan targets, shows that check
failing on a bad input, and runs `signoff run --early` on the placed database.
It takes about 10 minutes on 8 threads.

Other targets: `make place` and `make cts` (the flow, stage by stage under build/pds, each
stage redone only when its inputs' content changes), `make bench`,
`make check-floorplan`. `HIDDEN` and `THREADS` are make variables (default 1
and 8); runs repeat exactly at a fixed thread count.

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with read_slang,
OpenROAD, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench |
| model/ | reference model, case generator and model checks |
| tests/cases/ | generated cases and the floorplan check's bad input |
| constraints/ | SDC for the func and shift modes and the flow |
| flow/ | Tcl flow, one script per stage, settings in flow/config.tcl |
| scripts/ | floorplan and scan target check |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | plan, interface and review |
| runs/ | table and records of the runs |
