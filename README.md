# Anjouan-PDS

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor, hardened as one flat block (`pds_top`) on IHP SG13G2. It
takes one 12-bit pixel of a color-polarization mosaic per 133 MHz pixel clock
and emits, for every pixel, the four angle intensities of its color with the
degree and angle of linear polarization. A line buffer of twelve 256x48 SRAMs
feeds a 5x5 window to a small interpolation network, angle reconciliation, a
CORDIC and a noise-aware DoLP unit. An APB3 register file on its own clock
holds the weights, noise coefficients and line width.

<img src="runs/route-07.png" width="480" alt="routed layout: SRAM columns in the north-west, read words along the pin channels to the datapath in the east">

The block is not signed off. `make final` builds a routed database and GDS,
and the whole sign-off run on it (runs record 07) passes every check but
electrical and DRC, whose misses are listed below. Setup and hold are met at
every corner in both modes. Of the project's own targets, the pixel
clock's insertion delay and skew are missed. The RTL is frozen at commit
293c4ba.

## Targets and results

Layout and sign-off figures come from the flow of commit 3473730 (RTL of
293c4ba, HIDDEN 1), signed off by `signoff run signoff/pds.toml --record`
(runs record 07). The landed commit also ends the pixel input pins 10 um below the array, a
shift of up to 32 um, which that run did not include. Slack is sign-off's, on extracted
parasitics, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
with 5% derates.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup | 7.518 ns | +0.031 ns (sign-off, slow corner); DoLP square root to its output register | [07](runs/07-second-routed-pass.rst) |
| hold | 0 | +0.016 ns (sign-off, fast corner) | [07](runs/07-second-routed-pass.rst) |
| throughput | at least 0.9999 pixel/cycle | 1.000000 | bench `test=workload` |
| latency | at most 2 lines + 28 cycles (4924) | 4924 cycles at W = 2448 | bench `test=workload` |
| size | about 31,000 cells, HIDDEN 1 to 3 | 42,219 placed cells at HIDDEN 1 (synthesis 29,075) | [07](runs/07-second-routed-pass.rst) |
| utilization | 53% | 59.2% (cells, macros and diodes over the core; own check alike) | [07](runs/07-second-routed-pass.rst) |
| outline | width 1.6 times height | 2083.20 x 1311.66 um | [07](runs/07-second-routed-pass.rst) |
| insertion delay, skew | 3.0 ns, 0.6 ns | 2.558 to 3.385 ns, skew 0.827 ns (missed) | own check, [07](runs/07-second-routed-pass.rst) |
| hold buffers | under 8% of cell area | 1,412 cells, 23,079 um2, 3.13% | own check, [07](runs/07-second-routed-pass.rst) |
| idle power | at most 15% of the workload's | 3.710 of 63.639 mW, 5.8% | own check, [07](runs/07-second-routed-pass.rst) |
| IR drop | 3% | 0.11% | [07](runs/07-second-routed-pass.rst) |
| power | | 62.75 mW on the workload (typical) | [07](runs/07-second-routed-pass.rst) |
| scan shift | every chain | 8 chains, 7 x 723 + 469 flip-flops, passed on the final netlist | own check |
| four-state reset | no control output unknown | passed on elaborated RTL and the final netlist | own check |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 12 deck markers | [07](runs/07-second-routed-pass.rst) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run |
| coverage | 90% of lines and branches | 100% and 100% | sign-off run |

## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the bit-exact reference model and its cases, the RTL
at HIDDEN 1 (frozen), the self-checking bench, coverage and mutants in CI,
the constraints for both modes, and the flow from RTL to GDS. In the whole
sign-off run, slack in both modes at all three corners, gatesim, equivalence
with the RTL and the synthesis netlist, crossings, placement, macros, grid,
routing, antennas, power, IR drop, LVS, corners, parasitics, clocks, goals
and the SDC checks pass.

Open, each listed in signoff/pending with its figure:

- electrical: 192 pins over the 1.2 ns slew limit at the slow corner, and
  three SRAM data inputs over the SRAM's own 0.476 ns limit at the typical
  corner;
- DRC: 12 NW.b1 markers where cell rows end 1 um from an SRAM corner;
  the gap must grow to about 2 um;
- the pixel clock's insertion delay (3.385 ns, limit 3.0) and skew
  (0.827 ns, limit 0.6), read by the own check on the extracted database;
  the SRAM clock pins are the latest sinks;
- size: 42,219 placed cells at HIDDEN 1 (29,075 in synthesis), against about
  31,000; HIDDEN 1 is the smallest setting. The locked limits plan 62,000
  cells, twice the statement of work's figure.

Known weaknesses: the four-state reset simulation reads the RTL through a
Yosys elaboration, since Icarus cannot read its unpacked array parameters;
the idle-power and scan-shift simulations have no delays. The next work is
the hold and transition ECO on the routed database: the final stage counts
302 nets over 0.8 ns of transition and 13 hold endpoints under 20 ps of
margin, against an ECO cap of 1,266 instances (3%).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It checks that the committed cases equal the model's output, runs
`signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
holds the placed design to the floorplan and scan targets, shows that check
failing on a bad input, runs `signoff run --early` on the placed database,
and runs the four-state reset check and its bad case. It takes about 16
minutes on 8 threads.

`make signoff` builds everything to GDS (`make final`, about 75 minutes on
8 threads), runs `signoff run signoff/pds.toml` whole (about an hour, most of
it DRC), then the project's own checks, each with its bad case:
`own-layout-checks` (insertion delay and skew, utilization, hold-buffer
area), `own-sim-checks` (scan shift through every chain, four-state reset)
and `own-power-checks` (idle power). Stages are redone only when their
inputs' content changes. `HIDDEN` and `THREADS` are make variables (default
1 and 8); runs repeat exactly at a fixed thread count.

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3, the
IHP SG13G2 kit under `$PDK_ROOT` and the extraction rules of the installed
OpenROAD flow scripts' IHP platform (`$FLOW_HOME`).

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, and the benches of the scan, reset and power checks |
| model/ | reference model, case generator and model checks |
| tests/cases/ | generated cases and the bad inputs of the own checks |
| constraints/ | SDC for the func and shift modes and the flow |
| flow/ | Tcl flow, one script per stage, settings in flow/config.tcl |
| scripts/ | the project's own checks |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | plan, interface and review |
| runs/ | table and records of the runs |
