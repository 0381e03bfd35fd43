# Anjouan-PDS

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor, hardened as one flat block (`pds_top`) on IHP SG13G2. It
takes one 12-bit pixel of a color-polarization mosaic per 133 MHz pixel clock
and emits, for every pixel, the four angle intensities of its color with the
degree and angle of linear polarization. A line buffer of twelve 256x48 SRAMs
feeds a 5x5 window to a small interpolation network, angle reconciliation, a
CORDIC and a noise-aware DoLP unit. An APB3 register file on its own clock
holds the weights, noise coefficients and line width.

<img src="runs/route-16.png" width="480" alt="routed layout of release 1.1: SRAM columns in the north-west, read words along the pin channels to the datapath in the east">

**Release 1.0 is commit 5447f3c.** It contains the frozen RTL (commit
293c4ba, HIDDEN 1), the flow, constraints and sign-off configurations of
both revisions, the hand-off view writers and notes, and doc/pin_order.csv.
`make release` on a clean clone of 5447f3c, from an empty build folder and
with an empty HOME, built both revisions from nothing and gave SIGNOFF PASS
under sign-off's release bars for `signoff/pds.toml` (31 passed) and
`signoff/pds_eco.toml` (32 passed), with every own check passing and every
bad case rejected (runs record 12, 201.7 minutes). Its figures come from
runs records 10 and 11 (commit 8134c1e), whose databases record 12 found
bit-identical. Release 1.0 is rebuilt from its commit with
`git checkout 5447f3c` and `make release THREADS=8` in a clean clone (about
three and a half hours).

**Release 1.1** is a power recovery of the base on the same RTL, outline,
pins, pin order, constraints and bench, with the hold and transition ECO
applied again on the new base. **Release 1.1 is commit 9829361.**
`make release THREADS=8` on a clean clone of 9829361, with an empty HOME
and its build folder linked to that of its recording run, gave SIGNOFF PASS
under sign-off's release bars for `signoff/pds.toml` (31 passed) and
`signoff/pds_eco.toml` (32 passed), with every own check passing and every
bad case rejected (runs record 16). A `make signoff THREADS=8` on a clean
clone of 083ec98 (release 1.1 with later documents) from an empty build
folder and with an empty HOME, reported with the release 1.2 job, exited 0
in 88 minutes with SIGNOFF PASS of both configurations (30 and 31 passed),
every own check passing, and its final and ECO databases bit-identical to
record 16's. Release 1.1 was signed off on the flow platform's copy of the
cell Liberty, revision 0.1.3. It is rebuilt from its commit with
`git checkout 9829361` and `make release THREADS=8` in a clean clone.

**Release 1.2 is not named yet.** It is to be the same block on the kit's
own cell Liberty (revision 0.1.4) from synthesis to sign-off and the views,
with both revisions closed again on it (runs record 17). Timed on 0.1.4,
release 1.1's ECO revision misses hold at the fast corner by 9 ps and its
base reads 2.804 ns of insertion in the own clock check (limit 2.8 ns). The
flow now reads one set of views everywhere, and three causes were fixed on
the way (record 17). On the current flow (commit f37752f, whose `make
signoff THREADS=12` from an empty build folder rebuilt run p18's final
database bit-identical, SHA-256 1d4c0823605c0645) the base meets setup
(+0.124 ns), hold at every corner and mode (+0.043 ns fast), clock pin slew
(118.3 ps), insertion and skew (2.793 ns, 0.436 ns) and clock power (14.41
mW), and the ECO made on it holds +0.021 ns at the fast corner over 60 ps,
but the block draws 55.91 mW on the workload against the 55.0 mW goal. That
miss is open in signoff/pending, as the first attempt on it. The make
build's whole sign-off of the base passed every other check (29), DRC and
LVS among them.

## Targets and results

Liberty revisions: release 1.0's flow timed with the kit's copy (0.1.4) and
its sign-off with the flow platform's (0.1.3); release 1.1 read 0.1.3 after
synthesis and was signed off on it; the current flow and sign-off read the
kit's 0.1.4 everywhere. The current flow's figures come from run p18 of
runs record 17 (commit f37752f's stage scripts; the make build of that
commit from an empty build folder gave the same final database) and
partial sign-off runs of its base and of the ECO made on it
(`--only slack,clocks,electrical,power`); rows marked "not run" have no
figure yet.

Release 1.1's figures come from the recording run of runs record 16:
`make signoff THREADS=8` in a clone started in an empty build folder
(every stage built from commit 8c0d91f's files: the clone started on
dfec265 and was fast-forwarded to 8c0d91f during detailed routing, before
the one changed stage's inputs were hashed; runs record 16), signed off by `signoff run signoff/pds.toml --record` and
`signoff run signoff/pds_eco.toml --record`. Release 1.0's come from runs
records 10 and 11 (commit 8134c1e, equal databases to release 1.0's).
Slack is sign-off's, on extracted parasitics, at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners with 5% derates. Own checks are
marked.

### Base revision

| target | limit | release 1.0 (record 10) | release 1.1 (record 16) | current flow, run p18 (record 17) |
|---|---|---|---|---|
| pixel clock, setup | 7.518 ns | +0.201 ns (func, slow) | +0.229 ns (func, slow) | +0.124 ns (func, slow) |
| hold | 40 ps uncertainty | +0.064 ns (fast) | +0.037 ns (fast), +0.098 ns (slow) | +0.043 ns (fast), +0.071 ns (typical), +0.125 ns (slow), both modes |
| core net transition | 1.2 ns | 0 pins over | 0 pins over, worst 1.121 ns (slow); SRAM inputs 0.251 of 0.476 ns (typical) | 0 pins over (slow, typical, fast) |
| power on the workload, typical | 55.0 mW (1.1 goal) | 59.32 mW | 51.98 mW | **55.91 mW** (goal missed, pending) |
| clock network power | 15.0 mW (1.1 goal) | 18.56 mW | 11.82 mW | 14.41 mW |
| sequential / combinational / SRAM power | | 28.61 / 11.23 / 0.92 mW | 28.50 / 10.74 / 0.92 mW | 28.65 / 11.93 / 0.92 mW |
| pix_clk insertion, skew (own check, slow, extracted, late arrivals) | 2.8 ns, 0.5 ns (1.0: 3.0, 0.6) | 2.370 to 2.931 ns, 0.561 ns | 2.305 to 2.770 ns, 0.465 ns | 2.358 to 2.793 ns, 0.436 ns |
| pix_clk latency and skew (sign-off, slow, mean of early and late) | | | mean 2.424 ns, skew 0.443 ns | mean 2.430 ns, skew 0.411 ns |
| clock pin slew | 150 ps (typical) | 145.2 ps | 144.6 ps | 118.3 ps |
| flow's final setup against sign-off's, worst func path, slow | within 0.05 ns (1.1) | 0.27 ns apart | +0.229 and +0.229 ns, same endpoint (u_linebuf.sram_address[2]) | +0.124 and +0.124 ns, same endpoint (u_dolp.out_dolp[4]) |
| throughput | at least 0.9999 pixel/cycle | 1.000000 | 1.000000 | not run |
| latency | at most 2 lines + 28 cycles (4924) | 4924 cycles at W = 2448 | 4924 cycles | not run |
| size | about 31,000 cells (estimate), HIDDEN 1 to 3 | 29,075 synthesized, 41,264 placed | 29,075 synthesized, 40,043 placed | not run |
| cell area | | 714,678 um2 | 681,668 um2 | not run |
| outline | width 1.6 times height, die 2,695,000 to 2,775,000 um2 | 2,098.56 x 1,311.66 um, 2,752,597 um2 | same | not run |
| utilization (own check) | 53% | 52.6% at the floorplan | 52.6% at the floorplan | not run |
| hold buffers (own check) | under 8% of cell area | 696 cells, 1.59% | 640 cells, 10,395 um2, 1.52% | not run |
| idle power (own check) | at most 15% of the workload's | 6.2% | 1.859 of 51.914 mW, 3.6% | not run |
| IR drop | 3% | 0.19% | 0.10% | not run |
| DRC, LVS, antennas | clean | clean | clean (0 deck markers, LVS pass, 0 antenna nets) | not run |
| scan shift (own check) | every chain | 8 chains, 7 x 723 + 469 | 8 chains, 7 x 723 + 469, on the final netlist | not run |
| four-state reset (own check) | no control output unknown | passed | passed on elaborated RTL and the final netlist | not run |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | passed (sign-off run) | not run |
| coverage | 90% of lines and branches | 100% and 100% | passed (sign-off run) | not run |

The 31,000 cells of the statement of work were an estimate. HIDDEN = 1 is
the smallest setting, so the planned size is corrected in doc/plan.rst
(section Size) to the measured one, and the cells added after placement are
counted by kind in runs record 09.

### ECO revision (extended-life grade)

A scripted stage on the routed base database (`make eco`, flow/eco.tcl,
doc/eco.rst), signed off by `signoff run signoff/pds_eco.toml --record`.

| target | limit | release 1.0 (record 11) | release 1.1 (record 16) | current flow, ECO of run p18 (record 17) |
|---|---|---|---|---|
| hold | 60 ps uncertainty | +0.058 ns (fast) | +0.020 ns (fast), +0.109 ns (slow) | +0.021 ns (fast), +0.043 ns (typical), +0.091 ns (slow), both modes |
| core net transition | 0.8 ns | 0 pins over, worst 0.697 ns (slow) | 0 pins over, worst 0.739 ns (slow) | 0 pins over, worst 0.752 ns (slow) |
| setup | 7.518 ns | +0.201 ns | +0.282 ns | +0.124 ns |
| instances added or resized | at most 3% of the base's | 195 of 41,276 | 154 of 40,055 (0.38%) in the stage's count, 150 in sign-off's | 161 of 41,970 (0.38%) in the stage's count |
| frozen clock tree, SRAM placement, scan chains, logic, pins | no change | 0 changes | 0 changes; scan order of all 8 chains unchanged (own check) | not run |
| clock nets' wires (own check, 1.1) | as in the base | 8 nets changed | all 1,348 clock nets equal | 1,419 clock nets held by the stage; own check not run |
| pix_clk insertion, skew (own check) | 2.8 ns, 0.5 ns (1.1) | | 2.775 ns, 0.481 ns | 2.784 ns, 0.426 ns |
| power on the workload, clock power | 55.0, 15.0 mW (1.1 goals) | 59.33 mW | 51.97 mW, 11.81 mW | **55.92 mW**, 14.41 mW |
| clock pin slew | 150 ps (typical) | 135.9 ps | 145.2 ps | 119.9 ps |
| equivalence with the unchanged RTL | equal | pass | pass | not run |
| hold buffers (own check) | under 8% of cell area | 1.61% | 642 cells, 10,413 um2, 1.52% | not run |
| idle power (own check) | at most 15% | 6.2% | 3.6% | not run |
| scan shift (own check) | every chain | passed | passed on the ECO netlist | not run |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.19% | clean, 0.10% | not run |

## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the reference model and its cases, the RTL
at HIDDEN 1 (frozen), the self-checking bench, coverage and mutants in CI,
the constraints for both modes, the flow from RTL to GDS with repair on
extracted parasitics, the hand-off views and pin order (doc/integration.rst,
doc/pin_order.csv), and release 1.0 (commit 5447f3c, runs record 12).

Release 1.1, closed: the power breakdown of 1.0 (runs record 13,
`make power-breakdown`); the flow timing with sign-off's cell Liberty; flow
constraints that time no path that neither sign-off mode times (runs record
14); a clock tree stage that sizes leaves and chain ends from their loads,
makes delay chains of delay cells, estimates clock wires with a capacitance
calibrated against extraction and balances chains and pads against the
latest free sink (runs record 15); a clock slew stage that trims pix_clk's
skew on the extracted wires and repairs signal slew and hold there (runs
records 15 and 16); the own clock tree check's proof that clk_en_q and both
reset synchronizers stay ahead of every gate; an ECO stage that keeps every
clock net's wires as the base has them (`make eco-clock-wires`,
doc/eco.rst); whole sign-off runs of one commit for both revisions (SIGNOFF
PASS of `signoff/pds.toml`, 30 passed, and `signoff/pds_eco.toml`, 31
passed, runs record 16) with every own check passing and every bad case
rejected; runs/signoff.csv and both timing summaries (runs/timing-base.rst,
runs/timing-eco.rst) written from that run; and release 1.1 (commit
9829361, `make release`, runs record 16).

Release 1.2, closed so far (runs record 17): one set of cell and SRAM views,
the kit's own, named once in flow/config.tcl and read by synthesis, every
stage, every report, the own checks, the timing summaries and the hand-off
models, with sign-off's three corners listing the same files
(`make views-check` and its bad case in CI); release 1.1 timed on those
views; the information run on sign-off's default views
(`make timing-lib013`, its own output folder); the Liberty comparison of
the two revisions (`make lib-compare`); the clock arrival analysis of runs
records 15 to 17 as a committed target (`make clock-arrivals`); GDS
streaming and hand-off views redone by content, the GDS written without
dates; the ECO's cap set as a share of its base; delay chains whose cells
stand together (tree stage); setup repaired after the skew trim (clock
slew stage).

Open:

- Release 1.2: power on the workload, 55.91 mW on run p18 against the
  55.0 mW goal (first attempt, signoff/pending). Against release 1.1 on the
  same views the clock network draws 2.4 mW more: the ungated register
  tree is one level deeper and its level above the leaves holds 117 buffers
  at 3.20 mW (1.1: 115 at 1.92 mW), with 194 sg13g2_buf_16 in the tree
  against 78 (`make power-breakdown`, runs record 17). The clock pin slew
  is 118.3 ps, well under 150 ps, so the tree's slew bounds, set on 0.1.3,
  are the next thing to derive again.
- Release 1.2: no whole `make signoff` of the current commit has
  finished. One from an empty build folder (f37752f, 12 threads) rebuilt
  p18's final and ECO databases bit-identical; its whole sign-off of the
  base passed 29 checks (DRC, LVS, equivalence, bench, gate simulation,
  coverage, mutants, crossings, IR among them) and failed only the power
  goal (55.909 mW). It was stopped for this landing during the ECO's
  sign-off, so the ECO revision's function, layout and deck checks and the
  own checks other than the clock tree have not run on the kit's views,
  and runs/signoff.csv and the timing summaries are still release 1.1's.
  No `make release` of 1.2.
- Not checked: metal and Activ density, since the block carries no fill
  (left to the chip, doc/integration.rst, section Fill and density).

Known weaknesses:

- The clock pin slew at the typical corner passes by 5.4 ps in release
  1.1's base and by 4.8 ps in its ECO revision (release 1.0: 4.8 ps in the
  base).
- Release 1.1's ECO revision holds 20 ps of hold slack at the fast corner
  over its 60 ps uncertainty, against 58 ps in release 1.0. The ECO stage
  repairs hold with 30 ps of margin (flow/eco_config.tcl); its repair read
  +0.032 ns and sign-off +0.020 ns on release 1.1 (runs record 16), and on
  the kit's views that revision reads -0.009 ns (runs record 17).
- The flow's final stage reports 8 nets over 0.8 ns of transition for the
  ECO to repair, against 4 in release 1.0 (runs record 16); the ECO
  repaired them all.
- The skew trim (runs record 16) rests on the tree stage having come near:
  it takes one cell at a time on the latest and earliest sinks' paths, and
  on record 16's run it needed six steps. A tree far off would need more
  steps than its 40, and each resized cell is rerouted.
- Release 1.0's flow timed the cells with the kit's Liberty copy (revision
  0.1.4), while its sign-off timed with the flow platform's copy (revision
  0.1.3). On the 1.0 final database with sign-off's SPEF the two read the
  worst path at -0.067 and +0.201 ns (runs record 14). Release 1.1 read
  0.1.3 after synthesis; the current flow and sign-off read 0.1.4
  everywhere (runs record 17).
- Release 1.0's flow timed the reset pins through the scan_mode bypass
  under the functional bound, a path that neither sign-off mode times, and
  repaired it with sg13g2_buf_16. The flow constraints no longer do.
- Release 1.0's ECO revision changed the wires of 8 clock nets against the
  base (3 to 14 segments each, among them clknet_leaf_4_pix_clk_gated and
  delaynet_25_pix_clk), found by comparing the two DEF files. dont_touch
  keeps the repairs off a clock net but does not stop the detailed router
  from rerouting it, and sign-off's frozen clock tree compares cells and
  connections, not wires. The worst clock pin read 145.2 ps in the base and
  135.9 ps in the ECO on an unchanged net. Release 1.1's ECO keeps them.
- The four-state reset simulation reads the RTL through a Yosys elaboration,
  since Icarus cannot read its unpacked array parameters, and the idle-power
  and scan-shift simulations have no delays.
- The hand-off Liberty models have scalar constraint arcs, taken at the
  transition that an sg13g2_buf_4 gives each data input; a slower driver at
  the top needs flat timing with the netlist and SPEF.
- A release run leaves out the kit's extra DRC rules (sign-off drops them at
  a release of over 10,000 cells); they passed in the recording runs
  (records 10, 11 and 16).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It checks that the committed cases equal the model's output, holds every
file to one set of cell views (`make views-check`, and its bad case),
shows the clock arrival report refusing a broken table, runs
`signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
holds the placed design to the floorplan and scan targets, shows that check
failing on a bad input, runs `signoff run --early` on the placed database,
and runs the four-state reset check and its bad case. It took 13 minutes
23 seconds on a clean clone of commit d375f81 with an empty HOME and
THREADS=4, beside a build on 12 threads.

`make signoff` builds everything to GDS (`make final`, 96 minutes on 8
threads in runs record 16: synthesis, scan, floorplan, grid, placement,
clock tree, global route, detailed route, repair on extracted parasitics,
clock slew and skew trim, fill),
then runs two chains side by side. The base's: its hand-off views,
`signoff run signoff/pds.toml --record` whole (about 20 minutes, most of it
DRC), and the own checks, each with its bad case: `own-layout-checks`
(insertion delay and skew, utilization, hold-buffer area), `own-sim-checks`
(scan shift through every chain, four-state reset) and `own-power-checks`
(idle power). The ECO's (`signoff-eco`): the ECO stage on the routed base
(`make eco`, doc/eco.rst), its views, `signoff run signoff/pds_eco.toml
--record` and the ECO's own checks. The whole of `make signoff` took 171 minutes from an empty build folder
in runs record 16. `make release` is the same with `--release` in place of
`--record` (3 hours 22 minutes from an empty build folder for release 1.0,
runs record 12).
`make handoff` writes the views of both revisions (doc/integration.rst).
For study, `make clock-arrivals` lists every pix_clk sink's arrival by
subtree and branch, `make lib-compare` compares the two cell Liberty
revisions, `make timing-lib013` times the final database on sign-off's
default views for the kit (revision 0.1.3) into build/pds/info/lib013, and
`make handoff-compare HANDOFF_OLD=...` compares the base's timing models
with another build's.
Stages, the GDS streaming and the hand-off views are redone only when
their inputs' content changes, so a fresh clone over a current build folder
redoes nothing. The GDS is written without dates, and one DEF always
streams to the same bytes. `HIDDEN` and `THREADS` are make variables
(default 1 and 8); runs repeat exactly at a fixed thread count, and a
changed `THREADS` rebuilds every stage.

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
