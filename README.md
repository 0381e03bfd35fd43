# Anjouan-PDS

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor, hardened as one flat block (`pds_top`) on IHP SG13G2. It
takes one 12-bit pixel of a color-polarization mosaic per 133 MHz pixel clock
and emits, for every pixel, the four angle intensities of its color with the
degree and angle of linear polarization. A line buffer of twelve 256x48 SRAMs
feeds a 5x5 window to a small interpolation network, angle reconciliation, a
CORDIC and a noise-aware DoLP unit. An APB3 register file on its own clock
holds the weights, noise coefficients and line width.

<img src="runs/route-10.png" width="480" alt="routed layout: SRAM columns in the north-west, read words along the pin channels to the datapath in the east">

**Release 1.0 is commit 5447f3c.** It contains the frozen RTL (commit
293c4ba, HIDDEN 1), the flow, constraints and sign-off configurations of
both revisions, the hand-off view writers and notes, and doc/pin_order.csv.
`make release` on a clean clone of 5447f3c, from an empty build folder and
with an empty HOME, built both revisions from nothing and gave SIGNOFF PASS
under sign-off's release bars for `signoff/pds.toml` (31 passed) and
`signoff/pds_eco.toml` (32 passed), with every own check passing and every
bad case rejected (runs record 12, 201.7 minutes). Its databases are
bit-identical to those of runs records 10 and 11 (commit 8134c1e), from which
the figures below come; record 12 compares them. The ECO revision is a hold
and transition ECO on that routed database for the extended-life grade.

Release 1.0 is rebuilt from its commit with `git checkout 5447f3c` and
`make release THREADS=8` in a clean clone (about three and a half hours).

**Release 1.1 is in progress and not signed off.** It is a power recovery
of the base on the same RTL, outline, pins and bench, with the ECO applied
again on the new base. Its targets are 55.0 mW on the workload and 15.0 mW
of clock network power at the typical corner (goals in both sign-off
configurations), pix_clk insertion at most 2.8 ns and skew at most 0.5 ns.
What has landed so far, with figures from runs records 13 to 15, is listed
under "What is closed and open". Until it is signed off, everything in the
tables below is release 1.0's.

## Targets and results

Figures of the base revision come from `make signoff` at commit 8134c1e
(RTL of 293c4ba, HIDDEN 1, 8 threads), signed off by
`signoff run signoff/pds.toml --record` (runs record 10). Slack is
sign-off's, on extracted parasitics, at the slow (1.08 V, 125 C), typical
and fast (1.32 V, -40 C) corners with 5% derates.

### Base revision

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup | 7.518 ns | +0.201 ns (func, slow corner) | [10](runs/10-clock-slew-and-signoff.rst) |
| hold | 40 ps uncertainty | +0.064 ns (fast corner, both modes) | [10](runs/10-clock-slew-and-signoff.rst) |
| core net transition | 1.2 ns | 0 pins over; SRAM inputs within their own limit (worst 0.228 of 0.476 ns, typical) | [10](runs/10-clock-slew-and-signoff.rst) |
| throughput | at least 0.9999 pixel/cycle | 1.000000 | bench `test=workload` |
| latency | at most 2 lines + 28 cycles (4924) | 4924 cycles at W = 2448 | bench `test=workload` |
| size | about 31,000 cells (estimate), HIDDEN 1 to 3 | 29,075 synthesized, 41,264 placed at HIDDEN 1 | [10](runs/10-clock-slew-and-signoff.rst) |
| outline | width 1.6 times height, die area 2,695,000 to 2,775,000 um2 | 2,098.56 x 1,311.66 um (1.5999:1), 2,752,597 um2 | [10](runs/10-clock-slew-and-signoff.rst) |
| utilization | 53% | 52.6% at the floorplan; 57.9% after the tree, repair and diodes (information) | own check, [10](runs/10-clock-slew-and-signoff.rst) |
| insertion delay, skew | 3.0 ns, 0.6 ns (release 1.0) | 2.370 to 2.931 ns, skew 0.561 ns (slow corner, extracted) | own check, [10](runs/10-clock-slew-and-signoff.rst) |
| clock pin slew | 150 ps (typical) | 145.2 ps | [10](runs/10-clock-slew-and-signoff.rst) |
| hold buffers | under 8% of cell area | 696 cells, 11,345 um2, 1.59% | own check, [10](runs/10-clock-slew-and-signoff.rst) |
| idle power | at most 15% of the workload's | 3.724 of 60.117 mW, 6.2% | own check, [10](runs/10-clock-slew-and-signoff.rst) |
| IR drop | 3% | 0.19% | [10](runs/10-clock-slew-and-signoff.rst) |
| power | | 59.32 mW on the workload (typical) | [10](runs/10-clock-slew-and-signoff.rst) |
| DRC, LVS, antennas | clean | 0 deck markers, LVS pass, 0 antenna nets | [10](runs/10-clock-slew-and-signoff.rst) |
| scan shift | every chain | 8 chains, 7 x 723 + 469 flip-flops, passed on the final netlist | own check |
| four-state reset | no control output unknown | passed on elaborated RTL and the final netlist | own check |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run |
| coverage | 90% of lines and branches | 100% and 100% | sign-off run |

The 31,000 cells of the statement of work were an estimate. HIDDEN = 1 is
the smallest setting, so the planned size is corrected in doc/plan.rst
(section Size) to the measured one, and the cells added after placement are
counted by kind in runs record 09.

### ECO revision (extended-life grade)

A scripted stage on the routed base database (`make eco`, flow/eco.tcl,
doc/eco.rst), signed off by `signoff run signoff/pds_eco.toml --record`
(`make signoff-eco` at commit 8134c1e, runs record 11).

| target | limit | measured | run |
|---|---|---|---|
| hold | 60 ps uncertainty | +0.058 ns (fast corner, both modes) | [11](runs/11-eco.rst) |
| core net transition | 0.8 ns | 0 pins over, worst 0.697 ns (slow corner) | [11](runs/11-eco.rst) |
| setup | 7.518 ns | +0.201 ns (func, slow corner) | [11](runs/11-eco.rst) |
| instances added or resized | at most 3% of 41,276 (1,238) | 195 in the stage's count, 184 in sign-off's (diodes aside) | [11](runs/11-eco.rst) |
| frozen clock tree, SRAM placement, scan chains, logic, pins | no change | 0 changes; scan order of all 8 chains unchanged | sign-off and own check, [11](runs/11-eco.rst) |
| equivalence with the unchanged RTL | equal | pass | [11](runs/11-eco.rst) |
| hold buffers | under 8% of cell area | 708 cells, 11,534 um2, 1.61% | own check, [11](runs/11-eco.rst) |
| idle power | at most 15% of the workload's | 3.726 of 60.134 mW, 6.2% | own check, [11](runs/11-eco.rst) |
| scan shift | every chain | 8 chains, 7 x 723 + 469 flip-flops, passed on the ECO netlist | own check |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.19% | [11](runs/11-eco.rst) |


## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the reference model and its cases, the RTL
at HIDDEN 1 (frozen), the self-checking bench, coverage and mutants in CI,
the constraints for both modes, the flow from RTL to GDS with repair on
extracted parasitics, the base revision's sign-off (every check of
`signoff/pds.toml`) and its own checks, the hand-off views and pin order
(doc/integration.rst, doc/pin_order.csv), the ECO revision's sign-off
(every check of `signoff/pds_eco.toml`) and its own checks, the timing
summaries of both revisions (runs/timing-base.rst, runs/timing-eco.rst),
and release 1.0 (commit 5447f3c, runs record 12).

Release 1.1 so far (not signed off). Landed: the power breakdown of 1.0
(runs record 13, `make power-breakdown`); the flow timing with sign-off's
cell Liberty; flow constraints that time no path that neither sign-off
mode times (runs record 14); a clock tree stage that sizes leaves and chain
ends from their loads, makes delay chains of delay cells, estimates clock
wires with a capacitance calibrated against extraction and balances chains
and pads against the latest free sink; a clock slew stage that also repairs
signal slew and hold on the extracted wires (runs record 15); the own clock
tree check's proof that clk_en_q and both reset synchronizers stay ahead of
every gate; and an ECO stage that keeps every clock net's wires as the base
has them, keeps new cells off the sites under clock Metal1 and Metal2, and
is checked by `make eco-clock-wires` (doc/eco.rst).

The base of commit 9d70060 (flow files equal to those of the current
commit but for flow/eco.tcl; run p14, build folder p14, reusing run p12's
stages up to the post-route stage, runs record 15) was run through
`make signoff`. Sign-off of `signoff/pds.toml` passed every check but three
that failed only because their pending rows (from run p11b) were still
listed; with the rows removed, as in the current commit, those three
(slack, clocks, electrical) pass again on the same database. That is not a
whole sign-off run of one commit, so no release 1.1 is named.

| figure (sign-off unless marked own) | release 1.0, commit 5447f3c, record 12 | release 1.1 work, run p14 (commit 9d70060) |
|---|---|---|
| power on the workload, typical | 59.32 mW | 51.99 mW (target 55.0) |
| clock network power | 18.56 mW | 11.82 mW (target 15.0) |
| sequential / combinational power | 28.61 / 11.23 mW | 28.50 / 10.75 mW |
| setup, func, slow | +0.201 ns | +0.129 ns |
| hold, fast | +0.064 ns | +0.043 ns (+0.101 ns slow) |
| clock pin slew, typical | 145.2 ps | 144.6 ps (limit 150) |
| pins over the transition and capacitance limits | 0 | 0 |
| pix_clk insertion, skew (own check, slow, extracted) | 2.931 ns, 0.561 ns | 2.863 ns, 0.648 ns (targets 2.8, 0.5: missed) |
| hold buffers (own check) | 1.59% | 658 cells, 1.57% |
| idle power (own check) | 6.2% | 3.6% |
| placed cells | 41,264 | 40,062 |
| flow's final slack against sign-off's | 0.27 ns apart | equal (+0.129 ns) |

Open:

- Insertion and skew: three recorded attempts (runs p11b, p12 and p13,
  runs records 14 and 15) all miss; the best is run p12's tree, the one that
  p14 and the current commit keep. The tree is balanced on placement
  estimates and nothing balances it again once it is routed, so branches
  whose routed slew differs and the clock slew stage's resizing move whole
  subtrees by up to 0.2 ns. Listed in signoff/pending.
- The ECO revision on the new base has had no whole sign-off run. On run
  p14's base the ECO of commit 22898e2 changed 164 instances (0.41%), kept
  all 1,348 clock nets' wires (`eco-clock-wires`), and a partial sign-off
  run of `signoff/pds_eco.toml` passed routing, LVS, antenna, placement,
  slack (setup +0.282 ns, hold +0.038 ns), electrical, clocks, frozen,
  equivalence and structure, and a second one DRC, power (51.99 mW), IR
  drop, grid, macros, constraints and crossings. The ECO's own checks
  passed (idle power 3.6%, hold buffers 1.57%, scan order and shift,
  instance share, clock wires) but the clock tree check, on the targets
  above. The function checks and the ECO's views were not run on it (runs
  record 15).
- No whole sign-off run of one commit of release 1.1, no `make release`,
  doc/integration.rst not yet updated for 1.1, and runs/signoff.csv and the
  timing summaries are still release 1.0's.
- Not checked: metal and Activ density, since the block carries no fill
  (left to the chip, doc/integration.rst, section Fill and density).

Known weaknesses:

- The clock pin slew at the typical corner passes by 4.8 ps in release 1.0
  and by 5.4 ps in run p14, and release 1.0's pix_clk insertion passes its
  3.0 ns limit by 0.07 ns at the slow corner.
- Release 1.1's tree stage reads the routed tree within 0.034 ns on average
  (standard deviation 0.051 ns per sink), but whole branches still move by
  up to 0.2 ns after it (runs record 15), so its skew figure at the tree
  stage (0.393 ns) says little about the routed skew (0.650 ns).
- Release 1.0's flow timed the cells with the kit's Liberty copy (revision
  0.1.4), while sign-off times with the flow platform's copy (revision
  0.1.3). On the 1.0 final database with sign-off's SPEF the two read the
  worst path at -0.067 and +0.201 ns (runs record 14), which is the whole
  gap that an earlier note put down to the flow's extraction. The flow now
  reads sign-off's views.
- Release 1.0's flow timed the reset pins through the scan_mode bypass
  under the functional bound, a path that neither sign-off mode times, and
  repaired it with sg13g2_buf_16. The flow constraints no longer do.
- Release 1.0's ECO revision changed the wires of 8 clock nets against the
  base (3 to 14 segments each, among them clknet_leaf_4_pix_clk_gated and
  delaynet_25_pix_clk), found by comparing the two DEF files. dont_touch
  keeps the repairs off a clock net but does not stop the detailed router
  from rerouting it, and sign-off's frozen clock tree compares cells and
  connections, not wires. The worst clock pin read 145.2 ps in the base and
  135.9 ps in the ECO on an unchanged net.
- The four-state reset simulation reads the RTL through a Yosys elaboration,
  since Icarus cannot read its unpacked array parameters, and the idle-power
  and scan-shift simulations have no delays.
- The hand-off Liberty models have scalar constraint arcs, taken at the
  transition that an sg13g2_buf_4 gives each data input; a slower driver at
  the top needs flat timing with the netlist and SPEF.
- The release run left out the kit's extra DRC rules (sign-off drops them at
  a release of over 10,000 cells); they passed in records 10 and 11.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It checks that the committed cases equal the model's output, runs
`signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
holds the placed design to the floorplan and scan targets, shows that check
failing on a bad input, runs `signoff run --early` on the placed database,
and runs the four-state reset check and its bad case. It took 18 minutes
on a clean clone of commit 5447f3c with an empty HOME, beside other runs.

`make signoff` builds everything to GDS (`make final`, about two hours on
8 threads: synthesis, scan, floorplan, grid, placement, clock tree, global
route, detailed route, repair on extracted parasitics, clock slew, fill),
then runs two chains side by side. The base's: its hand-off views,
`signoff run signoff/pds.toml --record` whole (about 20 minutes, most of it
DRC), and the own checks, each with its bad case: `own-layout-checks`
(insertion delay and skew, utilization, hold-buffer area), `own-sim-checks`
(scan shift through every chain, four-state reset) and `own-power-checks`
(idle power). The ECO's (`signoff-eco`): the ECO stage on the routed base
(`make eco`, doc/eco.rst), its views, `signoff run signoff/pds_eco.toml
--record` and the ECO's own checks. `make release` is the same with
`--release` in place of `--record` (3 hours 22 minutes from an empty build
folder, runs record 12).
`make handoff` writes the views of both revisions (doc/integration.rst).
Stages are redone only when their inputs' content changes. `HIDDEN` and
`THREADS` are make variables (default 1 and 8); runs repeat exactly at a
fixed thread count, and a changed `THREADS` rebuilds every stage.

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
| scripts/ | the project's own checks, hand-off view writers and reports |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | plan, interface, review, ECO, integration notes and pin order |
| runs/ | table and records of the runs |
