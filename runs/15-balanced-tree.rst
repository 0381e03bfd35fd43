Release 1.1, second pass: a tree balanced on calibrated clock wires
===================================================================

This record covers the second pass at release 1.1 on the RTL of 293c4ba
(HIDDEN 1) and the outline and pins of release 1.0. It measured why the tree
of run p11b (runs record 14) came out with 0.721 ns of skew, why 29 pins
broke the transition limit after post-route repair, and ran the layout
checks of sign-off on p11b. The tree stage was then changed and tried on
p11b's placement, and one run (build folder p12, commit d7c8995) went
through the whole sign-off chain from the clock tree stage on, with
synthesis, floorplan, power grid and placement reused from p11b (equal
inputs, so equal stages).

Layout checks on run p11b
-------------------------

``signoff run signoff/pds.toml --only placement,macros,grid,routing,antenna,ir,drc,lvs,equiv,structure,crossings,parasitics,corners,frozen``
with its own --out, on p11b's final database. A partial run, not a
sign-off::

    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2212 s
    SIGNOFF PARTIAL pds (not signed off): 13 passed; not applicable: frozen

So the delay cells, the smaller leaves and the new clock stages of release
1.1 left the layout clean; what failed on p11b was timing, clock slew and
transition (runs record 14).

Why p11b's tree lost its skew
-----------------------------

Every pix_clk sink's arrival was read at the slow corner without derates
(the flow's SDC) three ways: on p11b's tree-stage database with the stage's
placement estimate, on its final database with the same estimate, and on
its final database with its own extracted SPEF (scripts then kept out of
the repository). The analysis is now ``make clock-arrivals`` with its
compare mode and clock wire scale (runs record 17); p11b's databases are
no longer kept, so the figures below were not made again with it.

==========================================  ==========  =====  ==========
comparison, per sink (ns)                   mean        sd     range
==========================================  ==========  =====  ==========
extracted final less tree-stage estimate    +0.014      0.097  -0.200 to +0.236
estimate on final less estimate at tree     -0.160      0.093  -0.382 to +0.016
extracted final less estimate on final      +0.175      0.050  +0.033 to +0.305
as above, clock wire capacitance x1.3       +0.015      0.051  -0.135 to +0.135
as above, resistance x1.5                   +0.100      0.047
as above, resistance x1.5, capacitance x1.3 -0.077      0.049
==========================================  ==========  =====  ==========

Two things moved the tree after its stage:

- The tree changed. Grouped by branch, the 3,159 sinks below
  clkdelay_3_pix_clk_0 came 0.22 ns earlier at the final stage. That cell
  was the end of a rebuilt delay chain, an sg13g2_buf_2 that drove 508 um
  to clkbuf_regs_1_pix_clk; the clock slew stage read 0.649 ns on its net
  and made it an sg13g2_buf_8. Ten other chain ends and tree buffers were
  enlarged the same way (11 in all).
- The estimate was early. With the mean of Metal4 and Metal5 the
  placement estimate read the extracted tree 0.175 ns early on average,
  per edge only 7 ps (sd 13 ps), but up to 0.1 ns more slew on long trunks
  (clkbuf_1_1_0_pix_clk_gated's net: 0.126 ns estimated, 0.226 ns
  extracted). With 1.3 times the capacitance the estimate came within
  0.015 ns on average (sd 0.051 ns); scaling the resistance did not help.

The latest free sink (no delay chain on its path) of p11b's extracted tree
was u_linebuf.win_pix[146] at 2.611 ns, through the local gate _45925_ and
five levels below it; chains had been set to delay other sinks to as late
as 2.785 ns, so the chains, not the tree, set the insertion delay. The
three SRAM capture registers that broke sign-off's clock pin slew
(u_linebuf.g_slot[0].g_bank[0] and two others) hang on level nets of the
tree (clkbuf_7_98_0_pix_clk_gated_regs and clkbuf_7_96_0_...) beside the
next level's buffers, whose drivers were already sg13g2_buf_16.

Why p11b broke the transition limit
-----------------------------------

The net u_linebuf.capture_data[362] (driven by
u_linebuf.g_slot[2].g_bank[1].u_sram.dout_q[26], an sg13g2_sdfrbpq_1 at
x = 1,025 um, with loads at x = 1,378 um) carried 0.093 pF in the routed
stage's SPEF and 0.328 pF after the post-route stage. Its load
dout_q[28] had been resized there, so the net was rerouted, and the new
route is three and a half times as long. The worst pins of sign-off's list
(_32823_/B1 at 2.159 ns, dout_q[34] at 326 fF) are on such nets. Nothing
repaired the rerouted nets after they were extracted.

Changes (commit d7c8995)
------------------------

flow/cts.tcl:

- CLOCK WIRES: clock nets are estimated with 1.3 times the capacitance of
  the Metal4 and Metal5 mean (from the table above).
- CLOCK FANOUT now comes before the leaf sizing, so every leaf is sized.
- LONE SINKS: a register on a tree level net whose clock pin reads over
  the leaves' 0.10 ns bound gets an sg13g2_buf_2 beside it (4 on p11b's
  placement).
- DELAY CELLS: every chain of delay buffers, nested ones too, is made again
  from sg13g2_dlygate4sd3_1, _sd2_1, _sd1_1 and sg13g2_buf_2 links, as the
  combination nearest to its delay, and its end buffer is sized to its
  loads like a leaf. The 42 nested sg13g2_buf_16 that tree L kept are gone.
- BALANCE: up to six rounds. Each round reads every sink first; a chain
  whose latest sink misses the latest free sink by 0.03 ns or more is made
  again (a make that was tried is not tried twice, the nearest tried one is
  kept), outer chains before inner ones; from the second round, a subtree
  whose sinks all come more than 0.35 ns before that latest free sink gets a
  pad (a new chain) at its root, measured before any chain of that round
  moved.

flow/clockslew.tcl: after the clock buffers, slew and capacitance are
repaired on the extracted wires with the post-route margin (45%), clock
nets untouched, and every changed cell's nets are rerouted.

Trees on p11b's placement
-------------------------

Each tree below was built by a copy of the stage on p11b's placement at 8
threads. Figures are the stage's report after its setup and hold repair, at
the slow corner without derates, on the placement estimate with the
calibrated clock wires for N to N4 (L is the record 14 tree on the old
estimate). Clock power is the same estimate as in runs record 14 (typical
corner, default activity, placement estimate with the uncalibrated wires):
only for comparing trees.

====  ==============================================  ===============  ======  ==========
tree  change                                          pix_clk (ns)     skew    clock est.
====  ==============================================  ===============  ======  ==========
L     record 14, run p11b                             2.066 to 2.716   0.604   10.38 mW
N     as described, chains moved every round          2.155 to 2.794   0.639   -
N3    a make tried once, pads only when chains stand  2.155 to 2.685   0.530   -
N4    pads from the second round, below chains too    2.290 to 2.684   0.393   9.90 mW
N5    as N4, latest free paths one size up            2.186 to 2.590   0.405   10.12 mW
====  ==============================================  ===============  ======  ==========

N moved seven chains in every round, since a chain's make and its measured
delay alternated between two makes, and the pads never came. N3 stopped
that, but still gave no pad, because some chain moved in every round. N4
places pads from the second round, through chains, on subtrees that no
chain of the round changed: 8 pads on pix_clk, 40 chains of 91 cells in
all on both clocks, 428 hold cells. N4 is flow/cts.tcl of d7c8995.

N4's latest sink stands 0.05 ns above its latest free sink (2.627 ns):
what sets the insertion delay is now the tree below the local gates, not
the chains. With the estimate's measured offset (+0.015 ns, sd 0.051 ns)
and sign-off's 5% late derate on the clock path, 2.684 ns at the tree stage
would read about 2.83 ns in the own check, over the 2.8 ns target. N5 takes
the buffers up to three levels above every free sink within 0.04 ns of the
latest one size up in the first three rounds (12, 68 and 8 buffers), and the
chains follow: the ceiling fell from 2.627 to 2.524 ns, for 0.22 mW more
in the clock estimate than N4. N5 is flow/cts.tcl of ee6b23b (branch p13).

Runs p12, p13 and p14
---------------------

All three reused p11b's synthesis, floorplan, power grid and placement (the
stages' inputs were equal, which their stamps check) and ran at 8 threads,
side by side on the machine.

- p12: commit d7c8995 (tree N4), from the tree stage on, then
  ``make signoff`` (views, sign-off of signoff/pds.toml, own checks). Its
  ECO stage was stopped by hand at its first detailed route, which was stuck
  at 5 violations, to free the machine.
- p13: commit ee6b23b (tree N5, branch p13), from the tree stage on; its
  ECO stage was stopped too.
- p14: commit 9d70060 (p12's flow, the clock slew stage repairing hold
  again), reusing p12's stages up to the post-route stage, then
  ``make signoff``; its ECO stage ran with the keep-out of commit 48ef6e1
  (below).

The flow's own reports (slow corner for setup, fast for hold unless said;
extracted from the routed stage on)::

                           p12                    p13                    p14
    tree stage, pix_clk    2.290 to 2.684 ns      2.186 to 2.590 ns      (p12's)
    global route, repaired -0.258 ns              -0.253 ns              (p12's)
    routed                 +0.258 ns, hold -0.033 +0.252 ns, hold -0.140 (p12's)
    clock slew stage       5 clock buffers larger, 7 slew violations before; p14 also repairs hold
    final setup            +0.129 ns              +0.145 ns              +0.129 ns
    final hold slow/fast   +0.010 / -0.002 ns     +0.044 / -0.016 ns     +0.101 / +0.046 ns
    nets over 0.8 ns       8                      9                      8
    hold endpoints < 20 ps 9                      6                      0
    instances, no fill     40,044                 40,193                 40,074

Own clock tree check (scripts/check_clock_tree.tcl on the final database
and its slow SPEF, the func mode's derates)::

    p11b  insertion 2.924 ns, skew 0.721 ns   (tree L, record 14)
    p12   insertion 2.861 ns, skew 0.650 ns   latest u_linebuf.g_slot[3].g_bank[0].u_sram.dout_q[13] CLK, earliest pix_out_data[30] CLK
    p13   insertion 2.866 ns, skew 0.662 ns   latest u_linebuf.g_slot[2].g_bank[0].u_sram.u_mem/A_CLK (registers at most 2.771 ns)
    FAIL clock_tree ... insertion over 2.8 ns and skew over 0.5 ns (all three)

The tree stage reads p12's tree within 0.034 ns on average (sd 0.051 ns,
extracted less estimate per sink without derates), but two kinds of
branch still move after it: the clock slew stage again made five buffers
larger, among them clkdelay_46_pix_clk_2, a chain end that read 0.508 ns of
slew once routed (21 sinks 0.244 ns earlier), and
clkbuf_1_1_0_pix_clk_gated on the trunk (0.300 ns; its subtree 0.19 ns
earlier). Without derates the extracted tree spans 2.106 to 2.725 ns
against 2.291 to 2.684 ns at the tree stage. N5's larger buffers took the
registers' latest arrival under 2.8 ns, but one SRAM clock pin behind a
chain came out at 2.866 ns, so p13's insertion is no better than p12's.

These are the three recorded attempts at the insertion and skew targets
(tree L in run p11b, N4 in p12, N5 in p13). All three miss; the best is
p12's (2.861 ns, 0.650 ns). What limits them is that the tree is balanced
on placement estimates and nothing balances it again once it is routed:
branches whose routed slew differs from the estimate, and the clock slew
stage's resizing, move whole subtrees by 0.2 ns. Tree N5 is not kept.

Sign-off of run p12 (base)
--------------------------

``make signoff`` on p12: ``signoff run signoff/pds.toml --record`` after
the views. The setup, transition, capacitance and clock pin slew misses
of p11b are gone; two SRAM address inputs miss hold by 5 ps::

    OPEN  slack  hold/func/typ_1p20V_25C: -0.004578 ns, u_linebuf.sram_address[5] to u_linebuf.g_slot[3].g_bank[0].u_sram.u_mem/A_ADDR[5]; 2 of 11422 endpoints
                 hold/func/fast_1p32V_m40C: -0.004825 ns, the same path
    FAIL  electrical  nothing fails under the pending row pds:electrical: remove the row
    FAIL  clocks      nothing fails under the pending row pds:clocks: remove the row
    PASS  power, routing, ir, lvs, antenna, placement, grid, macros, equiv, rtl, gatesim, bench, coverage, mutants, sdc, constrained, exceptions, corners, parasitics, structure, crossings, size, design, lock

Sign-off of run p14 (base)
--------------------------

``make signoff`` on p14 (commit 9d70060, hold repaired again in the clock
slew stage: 57 cells changed there, 152 nets rerouted, 0 router
violations). Sign-off of signoff/pds.toml::

    figures: power_mw=51.992 clock_power_mw=11.823 setup_slack_ns=0.129422 hold_slack_ns=0.042757 clock_slew_ps=144.624 placed_cells=40062
    SIGNOFF FAIL pds (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults, record
    fail pending/*: nothing fails under the pending row pds:slack: remove the row     (and the same for clocks, electrical)
    PASS  goals        6 of 6 items passed
    PASS  drc          3 of 3 items passed

The three failures are the pending rows of run p11b, which nothing failed
under any more; every item of those checks passed. The rows were removed
(commit 3429868), and ``signoff run signoff/pds.toml --only
slack,clocks,electrical`` with its own --out on the same database, from
commit 22898e2, gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.518 setup_slack_ns=0.12942 hold_slack_ns=0.042757
    SIGNOFF PARTIAL pds (not signed off): 3 passed

So every check of signoff/pds.toml has passed on p14's base database, in
two runs of two commits whose flow and configuration differ only in the
pending rows and the ECO stage. That is not one whole run, and not a
release.

======================================  ===========  ==========  ==========
figure                                  release 1.0  p12         p14
======================================  ===========  ==========  ==========
power on the workload, typical (mW)     59.32        51.98       51.99
clock network power (mW)                18.56        11.82       11.82
sequential / combinational power (mW)   28.61/11.23  28.50/10.74 28.50/10.75
setup, func, slow (ns)                  +0.201       +0.129      +0.129
hold, fast (ns)                         +0.064       -0.005      +0.043
clock pin slew, typical (ps)            145.2        144.6       144.6
sign-off's clock skew figure (ns)       0.540        0.619       0.617
own check insertion, skew (ns)          2.931/0.561  2.861/0.650 2.863/0.648
hold buffers, own check                 1.59%        1.50%       1.57%
idle power, own check                   6.2%         3.6%        3.6%
placed cells                            41,264       40,032      40,062
======================================  ===========  ==========  ==========

p12's idle power: 1.869 mW idle over 51.913 mW of standard cells on the
workload, 3.6% (limit 15%). On p14 every own check and bad case passed but
the clock tree check, which fails on the targets of release 1.1 as above:
utilization 52.6% at the floorplan, hold buffers 658 cells (1.57%), idle
power 1.869 of 51.925 mW (3.6%), scan
shift through all 8 chains (5,530 flip-flops) on the final netlist, and the
four-state reset on the RTL and the final netlist.

ECO on run p14
--------------

The ECO stage of commit 48ef6e1 (held clock wires, placement blockages
under clock Metal2 while cells are placed, 30 router iterations) ran on
p14's base::

    added 89 (6 diodes), resized 69, added and resized 158 of 1202 (0.39% of the base)
    rerouted nets 314, held clock nets 1348, router violations 0, antenna nets 0
    ECO SPEF: setup +0.282 ns, hold +0.104 ns (slow), +0.035 ns (fast; the ECO's 60 ps uncertainty)

The own check found the ECO's clock wires equal to the base's::

    PASS clock_wires 1348 clock nets with the same wires in base and ECO

and its bad case (moving one Metal4 segment of clknet_0_pix_clk_gated_regs,
commit 22898e2) was rejected::

    FAIL clock_wires 1 of 1348 clock nets differ from the base: clknet_0_pix_clk_gated_regs

Sign-off of signoff/pds_eco.toml on that ECO passed slack, electrical,
clocks, frozen, power, equiv, placement and the others that had finished,
but failed routing and LVS on one new cell::

    fail shorts: 2 shorts: clknet_1_1_0_pix_clk_gated to u_linebuf.capture_data[521] on Metal1 at 1285.920 731.640 um, clknet_1_1_0_pix_clk_gated to net24274 on Metal1 at 1283.915 731.640 um
    fail rules/Short/Metal1: 6 ... clknet_1_1_0_pix_clk_gated and inst:wire24283

The long-wire buffer wire24283 stood under a Metal1 segment of that clock
net, which the router, holding the net as obstructions, did not report.
The ECO's sign-off run was stopped there. Commit 22898e2 extends the
placement blockages to clock Metal1, and the ECO stage was run again on
p14's base, below.

The ECO stage of commit 22898e2 on p14's base (``make eco`` in build
folder p14, 8 threads)::

    added 95 (79 buffers and others, 4 delay cells, 12 diodes), resized 69
    added and resized 164 of 1202 (0.41% of the base's 40,074 instances)
    rerouted nets 314, held clock nets 1348, router violations 0, antenna nets 0
    ECO SPEF: setup +0.282 ns, hold +0.105 ns (slow), +0.040 ns (fast)
    PASS clock_wires 1348 clock nets with the same wires in base and ECO

``signoff run signoff/pds_eco.toml --only
routing,lvs,antenna,placement,slack,electrical,clocks,frozen,equiv,structure``
with its own --out (a partial run, not a sign-off)::

    PASS  placement    3 of 3      PASS  structure    7 of 7
    PASS  antenna      1 of 1      PASS  equiv        6 of 6
    PASS  electrical  19 of 19     PASS  slack       39 of 39
    PASS  clocks      16 of 16     PASS  frozen       7 of 7
    PASS  routing      6 of 6      PASS  lvs         10 of 10
    figures: setup_slack_ns=0.28194 hold_slack_ns=0.037733 cell_area_um2=6.8358e+05

A second partial run, ``--only
drc,power,ir,grid,macros,corners,parasitics,sdc,constrained,exceptions,crossings,goals``
with its own --out, passed grid, macros, crossings, parasitics, corners,
constrained, exceptions, sdc, power (power_mw=51.985) and IR drop, and::

    PASS  drc          3 of 3 items passed, 2101 s

Its goals check could not judge the figures that only the groups left out
measure (an error for each, as a partial run gives); the two power goals
passed. The function checks (bench, coverage, mutants, gatesim, rtl) and
the ECO's views were not run on this ECO.

The ECO's own checks (``make eco-checks`` in build folder p14)::

    eco-scan-order         passed  PASS eco_scan_order 8 chains, 5530 flip-flops in the base's order
    eco-scan-order-bad     FAILED  (the case of release 1.0 no longer matched; fixed in commit 0097da6 and then rejected at position 322)
    eco-scan-shift         passed  PASS scan_shift 8 chains, 5530 flip-flops shifted
    eco-scan-shift-bad     passed
    eco-hold-buffers       passed  PASS hold_buffers 662 cells, 10736 um2, 1.57% (limit 8%)
    eco-hold-buffers-bad   passed
    eco-share              passed  PASS eco_share 164 added and resized of 40074 instances, 0.41% (cap 1202, 3%)
    eco-share-bad          passed
    eco-idle-power         passed  PASS idle_power idle 1.867 mW over workload 51.915 mW, 3.6% (limit 15%)
    eco-idle-power-bad     passed
    eco-clock-wires        passed  PASS clock_wires 1348 clock nets with the same wires in base and ECO
    eco-clock-wires-bad    passed
    eco-clock-tree         FAILED  FAIL clock_tree pix_clk insertion 2.864 ns, skew 0.650 ns (the targets missed above)
    eco-clock-tree-bad     passed

What is left for release 1.1
----------------------------

- One ``make signoff`` from an empty build folder on one commit, whose
  runs/signoff.csv is committed, then ``make release`` on that commit. The
  csv in the repository is still release 1.0's; the runs above recorded
  theirs in their own worktrees and were not committed.
- The insertion and skew targets stay missed after three attempts
  (signoff/pending).
- The timing summaries (runs/timing-base.rst, runs/timing-eco.rst) are
  still release 1.0's.
