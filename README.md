# Anjouan-PDS

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor, hardened as one flat block (`pds_top`) on IHP SG13G2. It
takes one 12-bit pixel of a color-polarization mosaic per 133 MHz pixel clock
and emits, for every pixel, the four angle intensities of its color with the
degree and angle of linear polarization. A line buffer of twelve 256x48 SRAMs
feeds a 5x5 window to a small interpolation network, angle reconciliation, a
CORDIC and a noise-aware DoLP unit. An APB3 register file on its own clock
holds the weights, noise coefficients and line width.

<img src="runs/route-18.png" width="480" alt="routed layout of the release 1.2 recording run: SRAM columns in the north-west, read words along the pin channels to the datapath in the east">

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

**Release 1.2** is the block on the kit's own cell Liberty (revision 0.1.4)
from synthesis to sign-off and the views, with the RTL mended for three
faults against the interface specification: a pixel or a start of frame at
the port in the cycle of a frame's last result is now dropped with
ERR_OVERRUN, STATUS after an APB reset shows a state taken after it, and the
status transfer is reset on both sides by apb_presetn alone, so its holding
register never changes while the APB side copies it (runs record 18). Both
revisions were built again from commit bd8de86 by `make signoff THREADS=12`
in a clone with an empty build folder (run rec7, 60 minutes to the final
GDS) and signed off: SIGNOFF PASS of `signoff/pds.toml` (30 passed) and
`signoff/pds_eco.toml` (31 passed), with every own check passing and every
bad case rejected but one, whose edit named a clock wire that the run's
clock slew stage had rerouted; its new edit is rejected on that run's
databases (runs record 18). **Release 1.2 is commit 2719c19.** `make release
THREADS=12` on a clean clone of 2719c19, with an empty HOME and its build
folder linked to rec7's (no flow stage redone), gave SIGNOFF PASS under
sign-off's release bars for `signoff/pds.toml` (31 passed) and
`signoff/pds_eco.toml` (32 passed), with every own check passing and every
bad case rejected, the clock wire edit among them (runs record 18,
21 minutes). It is rebuilt from its commit with
`git checkout 2719c19` and `make release THREADS=12` in a clean clone
(about two hours).

## Targets and results

Liberty revisions: release 1.0's flow timed with the kit's copy (0.1.4) and
its sign-off with the flow platform's (0.1.3); release 1.1 read 0.1.3 after
synthesis and was signed off on it; release 1.2 reads the kit's 0.1.4
everywhere. Release 1.2's figures come from run rec7 of runs record 18:
`make signoff THREADS=12` in a clone of commit bd8de86 started in an empty
build folder, with `signoff run signoff/pds.toml --record` and `signoff run
signoff/pds_eco.toml --record` and the own checks run by it.

Release 1.1's figures come from the recording run of runs record 16:
`make signoff THREADS=8` in a clone started in an empty build folder
(every stage built from commit 8c0d91f's files: the clone started on
dfec265 and was fast-forwarded to 8c0d91f during detailed routing, before
the one changed stage's inputs were hashed; runs record 16), signed off
by `signoff run signoff/pds.toml --record` and `signoff run
signoff/pds_eco.toml --record`. Release 1.0's come from runs
records 10 and 11 (commit 8134c1e, equal databases to release 1.0's).
Slack is sign-off's, on extracted parasitics, at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners with 5% derates. Own checks are
marked.

### Base revision

| target | limit | release 1.0 (record 10) | release 1.1 (record 16) | release 1.2, run rec7 (record 18) |
|---|---|---|---|---|
| pixel clock, setup | 7.518 ns | +0.201 ns (func, slow) | +0.229 ns (func, slow) | +0.035 ns (func, slow) |
| hold | 40 ps uncertainty | +0.064 ns (fast) | +0.037 ns (fast), +0.098 ns (slow) | +0.038 ns (fast), +0.082 ns (typical), +0.163 ns (slow), both modes |
| core net transition | 1.2 ns | 0 pins over | 0 pins over, worst 1.121 ns (slow); SRAM inputs 0.251 of 0.476 ns (typical) | 0 pins over (slow, typical, fast) |
| power on the workload, typical | 55.0 mW (1.1 goal) | 59.32 mW | 51.98 mW | 54.05 mW |
| clock network power | 15.0 mW (1.1 goal) | 18.56 mW | 11.82 mW | 12.36 mW |
| sequential / combinational / SRAM power | | 28.61 / 11.23 / 0.92 mW | 28.50 / 10.74 / 0.92 mW | 28.79 / 11.98 / 0.92 mW |
| pix_clk insertion, skew (own check, slow, extracted, late arrivals) | 2.8 ns, 0.5 ns (1.0: 3.0, 0.6) | 2.370 to 2.931 ns, 0.561 ns | 2.305 to 2.770 ns, 0.465 ns | 2.371 to 2.782 ns, 0.411 ns |
| pix_clk latency and skew (sign-off, slow, mean of early and late) | | | mean 2.424 ns, skew 0.443 ns | mean 2.490 ns, skew 0.378 ns |
| clock pin slew | 150 ps (typical) | 145.2 ps | 144.6 ps | 115.0 ps |
| flow's final setup against sign-off's, worst func path, slow | within 0.05 ns (1.1) | 0.27 ns apart | +0.229 and +0.229 ns, same endpoint (u_linebuf.sram_address[2]) | +0.035 and +0.035 ns, same endpoint (u_dolp.variance[26]) |
| throughput | at least 0.9999 pixel/cycle | 1.000000 | 1.000000 | 1.000000 |
| latency | at most 2 lines + 28 cycles (4924) | 4924 cycles at W = 2448 | 4924 cycles | 4924 cycles |
| size | about 31,000 cells (estimate), HIDDEN 1 to 3 | 29,075 synthesized, 41,264 placed | 29,075 synthesized, 40,043 placed | 28,862 synthesized, 41,950 placed |
| cell area | | 714,678 um2 | 681,668 um2 | 709,303 um2 |
| outline | width 1.6 times height, die 2,695,000 to 2,775,000 um2 | 2,098.56 x 1,311.66 um, 2,752,597 um2 | same | same |
| utilization (own check) | 53% | 52.6% at the floorplan | 52.6% at the floorplan | 52.6% at the floorplan |
| hold buffers (own check) | under 8% of cell area | 696 cells, 1.59% | 640 cells, 10,395 um2, 1.52% | 808 cells, 13,111 um2, 1.85% |
| idle power (own check) | at most 15% of the workload's | 6.2% | 1.859 of 51.914 mW, 3.6% | 1.665 of 54.058 mW, 3.1% |
| IR drop | 3% | 0.19% | 0.10% | 0.10% (1.20 mV) |
| DRC, LVS, antennas | clean | clean | clean (0 deck markers, LVS pass, 0 antenna nets) | clean (0 deck markers, LVS pass, 0 antenna nets) |
| scan shift (own check) | every chain | 8 chains, 7 x 723 + 469 | 8 chains, 7 x 723 + 469, on the final netlist | 8 chains, 6 x 723 + 724 + 469, on the final netlist |
| four-state reset (own check) | no control output unknown | passed | passed on elaborated RTL and the final netlist | passed on elaborated RTL and the final netlist |
| status transfer under resets (own check) | the status assertion never fires | not run | not run | 2,000 rounds passed; both bad cases fire it |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | passed (sign-off run) | 29 of 30 and 20 of 20 (sign-off run; the survivor is answered by `make status-resets-bad`) |
| coverage | 90% of lines and branches | 100% and 100% | passed (sign-off run) | 100% and 100% |

The 31,000 cells of the statement of work were an estimate. HIDDEN = 1 is
the smallest setting, so the planned size is corrected in doc/plan.rst
(section Size) to the measured one, and the cells added after placement are
counted by kind in runs record 09.

### ECO revision (extended-life grade)

A scripted stage on the routed base database (`make eco`, flow/eco.tcl,
doc/eco.rst), signed off by `signoff run signoff/pds_eco.toml --record`.

| target | limit | release 1.0 (record 11) | release 1.1 (record 16) | release 1.2, run rec7 (record 18) |
|---|---|---|---|---|
| hold | 60 ps uncertainty | +0.058 ns (fast) | +0.020 ns (fast), +0.109 ns (slow) | +0.021 ns (fast), +0.067 ns (typical), +0.138 ns (slow), both modes |
| core net transition | 0.8 ns | 0 pins over, worst 0.697 ns (slow) | 0 pins over, worst 0.739 ns (slow) | 0 pins over, worst 0.725 ns (slow) |
| setup | 7.518 ns | +0.201 ns | +0.282 ns | +0.011 ns |
| instances added or resized | at most 3% of the base's | 195 of 41,276 | 154 of 40,055 (0.38%) in the stage's count, 150 in sign-off's | 190 of 41,950 (0.45%) in sign-off's count, 193 of 41,962 in the stage's (3 diodes) |
| frozen clock tree, SRAM placement, scan chains, logic, pins | no change | 0 changes | 0 changes; scan order of all 8 chains unchanged (own check) | 0 changes; scan order of all 8 chains unchanged (own check) |
| clock nets' wires (own check, 1.1) | as in the base | 8 nets changed | all 1,348 clock nets equal | all 1,427 clock nets equal |
| pix_clk insertion, skew (own check) | 2.8 ns, 0.5 ns (1.1) | | 2.775 ns, 0.481 ns | 2.759 ns, 0.416 ns |
| power on the workload, clock power | 55.0, 15.0 mW (1.1 goals) | 59.33 mW | 51.97 mW, 11.81 mW | 54.06 mW, 12.35 mW |
| clock pin slew | 150 ps (typical) | 135.9 ps | 145.2 ps | 117.6 ps |
| equivalence with the unchanged RTL | equal | pass | pass | pass |
| hold buffers (own check) | under 8% of cell area | 1.61% | 642 cells, 10,413 um2, 1.52% | 808 cells, 13,111 um2, 1.84% |
| idle power (own check) | at most 15% | 6.2% | 3.6% | 1.664 of 54.065 mW, 3.1% |
| scan shift (own check) | every chain | passed | passed on the ECO netlist | passed on the ECO netlist |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 0.19% | clean, 0.10% | clean, 0.10% |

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

Release 1.2, closed (runs records 17 and 18): one set of cell and SRAM
views, the kit's own, named once in flow/config.tcl and read by synthesis,
every stage, every report, the own checks, the timing summaries and the
hand-off models, with sign-off's three corners listing the same files
(`make views-check` and its bad case in CI); release 1.1 timed on those
views; the information run on sign-off's default views
(`make timing-lib013`, its own output folder); the Liberty comparison of
the two revisions (`make lib-compare`); the clock arrival analysis as a
committed target (`make clock-arrivals`); GDS streaming and hand-off views
redone by content, the GDS written without dates; the ECO's cap set as a
share of its base; delay chains whose cells stand together; the tree's
level above the leaves sized where the balance takes the delay (power goal
met); a skew trim that walks past subtrees level at the top, a useful skew
step on the worst setup paths and a setup repair that only resizes, in the
clock slew stage; the RTL mended for the three faults of runs record 18,
with the locked bench's framing and APB reset runs, the RTL's status
assertion and its own check (`make status-resets`, two bad cases, in CI);
a whole `make signoff` of one commit for both revisions, with
runs/signoff.csv and both timing summaries written from it; and release
1.2 (commit 2719c19, `make release`, runs record 18).

Open:

- Release 1.2 has not been built by `make release` from an empty build
  folder; its release run reused the recording run's stages, which were
  built from an empty folder by `make signoff` of bd8de86 (runs record 18).
- Not checked: metal and Activ density, since the block carries no fill
  (left to the chip, doc/integration.rst, section Fill and density).

Known weaknesses:

- Release 1.2's base meets setup by 35 ps at sign-off and its ECO revision
  by 11 ps (release 1.1: 229 and 282 ps). The worst paths run from the DoLP
  unit's quotient and the active copy's noise coefficients into
  u_dolp.out_dolp and u_dolp.variance, and their margin comes from the
  clock slew stage's useful skew steps (runs record 18).
- The tree stage's balance did not settle on release 1.2's placement: 9 to
  11 chains still moved in its last round, with either version of the tree
  stage, and an SRAM clock pin behind four nested chains was left 0.18 ns
  over the ceiling. The clock slew stage's trim took 20 steps and its
  useful skew 7, both greedy, one cell at a time, on estimates from the
  post-route extraction; one sink moved 34 ps after the trim in record
  18's trials, which the insertion aim of 2.75 ns allows for.
- pix_rst_n is asserted asynchronously, so the status transfer's load at
  the pix_clk edge next to its assertion can take some bits from before the
  reset and some after. That state reaches STATUS in the next transfer and
  is replaced by the reset state in the one after (runs record 18).
- Sign-off's mutants run keeps one survivor, u_regs.status_load stuck at 1,
  a crossing fault that zero-delay simulation cannot show without the
  RTL's assertion, which sign-off's mutants leave out. `make
  status-resets-bad` shows the assertion firing on it.
- Release 1.1's hand-off views were not compared with release 1.2's
  (`make handoff-compare`), since release 1.1's build folder is not on the
  machine that built release 1.2.
- The clock pin slew at the typical corner passes by 5.4 ps in release
  1.1's base and by 4.8 ps in its ECO revision (release 1.0: 4.8 ps in the
  base; release 1.2: 35.0 and 32.4 ps).
- Release 1.1's ECO revision holds 20 ps of hold slack at the fast corner
  over its 60 ps uncertainty, against 58 ps in release 1.0. The ECO stage
  repairs hold with 30 ps of margin (flow/eco_config.tcl); its repair read
  +0.032 ns and sign-off +0.020 ns on release 1.1 (runs record 16), and on
  the kit's views that revision reads -0.009 ns (runs record 17).
- The flow's final stage reports 8 nets over 0.8 ns of transition for the
  ECO to repair in release 1.1, against 4 in release 1.0 and 1 in release
  1.2; the ECO repaired them all.
- Release 1.0's flow timed the cells with the kit's Liberty copy (revision
  0.1.4), while its sign-off timed with the flow platform's copy (revision
  0.1.3). On the 1.0 final database with sign-off's SPEF the two read the
  worst path at -0.067 and +0.201 ns (runs record 14). Release 1.1 read
  0.1.3 after synthesis; release 1.2's flow and sign-off read 0.1.4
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
  (records 10, 11, 16 and 18).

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
and runs the four-state reset check and the status transfer's reset check
(`make status-resets`), each with its bad cases. It took 14 minutes 51
seconds on a clean clone of commit 2719c19 with an empty HOME and
THREADS=4, beside a release run on 12 threads (10 minutes 18 seconds on
bd8de86 beside a build).

`make signoff` builds everything to GDS (`make final`, 60 minutes on 12
threads in runs record 18: synthesis, scan, floorplan, grid, placement,
clock tree, global route, detailed route, repair on extracted parasitics,
clock slew, skew trim and useful skew, fill),
then runs two chains side by side. The base's: its hand-off views,
`signoff run signoff/pds.toml --record` whole (about 20 minutes, most of it
DRC), and the own checks, each with its bad case: `own-layout-checks`
(insertion delay and skew, utilization, hold-buffer area), `own-sim-checks`
(scan shift through every chain, four-state reset, status transfer under
resets) and `own-power-checks`
(idle power). The ECO's (`signoff-eco`): the ECO stage on the routed base
(`make eco`, doc/eco.rst), its views, `signoff run signoff/pds_eco.toml
--record` and the ECO's own checks. The whole of `make signoff` took
115 minutes from an empty build folder on 12 threads in runs record 18. `make release` is the same with `--release` in place of
`--record` (3 hours 22 minutes from an empty build folder for release 1.0,
runs record 12).
`make handoff` writes the views of both revisions (doc/integration.rst).
For study, `make clock-arrivals` lists every pix_clk sink's arrival by
subtree and branch, `make lib-compare` compares the two cell Liberty
revisions, `make timing-lib013` times the final database on sign-off's
default views for the kit (revision 0.1.3) into build/pds/info/lib013, and
`make handoff-compare HANDOFF_OLD=...` compares the base's timing models
with another build's. The trial scripts and the patch of runs record 17
(runs/17-*.tcl, runs/17-tree-level-bound.patch) stay outside the build and
CI, and run at commit f37752f.
Stages, the GDS streaming and the hand-off views are redone only when
their inputs' content changes, so a fresh clone over a current build folder
redoes nothing. The GDS is written without dates, and one DEF always
streams to the same bytes. `HIDDEN` and `THREADS` are make variables
(default 1 and 8). A changed `THREADS` rebuilds every stage; the stages
gave the same databases at 6, 8 and 12 threads in runs records 17 and 18.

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
| tests/ | the status transfer check's bench (tests/status_resets_tb.sv) |
| tests/cases/ | generated cases and the bad inputs of the own checks |
| constraints/ | SDC for the func and shift modes and the flow |
| flow/ | Tcl flow, one script per stage, settings in flow/config.tcl |
| scripts/ | the project's own checks, hand-off view writers and reports |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | plan, interface, review, ECO, integration notes and pin order |
| runs/ | table and records of the runs |
