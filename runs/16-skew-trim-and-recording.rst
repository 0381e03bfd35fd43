Release 1.1, third pass: skew trim on the extracted wires, and the recording run
==================================================================================

This record covers the fourth attempt at release 1.1's pix_clk insertion
and skew targets (2.8 ns and 0.5 ns, own check, slow corner, extracted),
after the three of runs records 14 and 15, and the whole sign-off runs of
one commit that release 1.1's mechanics ask for. RTL of 293c4ba, HIDDEN 1,
outline and pins of release 1.0.

Where run p14's skew came from
------------------------------

Every pix_clk sink's late arrival was read on run p14's final database with
its own extracted SPEF (slow corner, constraints/pds_func.sdc, as the own
clock check reads them) and grouped by the tree cell that drives it. The
script was first kept out of the repository; it is now ``make
clock-arrivals`` (scripts/clock_arrivals.tcl and .py), which on p14's final
database with that run's views (``ARRIVALS_CELL_LIB`` set to revision
0.1.3's slow cell Liberty) gives the span, the counts, the table and both
paths of this section, and lists three more subtrees with a few sinks
outside the window (_22430_ with 14 of 192 under 2.30 ns, _22400_ with one
register at 2.835 ns, and two ungated sinks at 2.822 ns). The 5,076 sinks
span 2.215 to 2.863 ns; 80 of them lie under 2.30 ns and 87 over 2.80 ns,
and nearly all of those belong to a few whole gated subtrees:

===========================  =====  ===============  ===================================
subtree (clock gate output)  sinks  late arrival     registers
===========================  =====  ===============  ===================================
_22415_                      64     2.215 to 2.261   pix_out_data
_22402_                      2      2.272 to 2.274
_22434_                      48     2.836 to 2.863   u_linebuf slot 3 bank 0 dout_q
_22438_                      48     2.797 to 2.812
===========================  =====  ===============  ===================================

The latest sink's path, from the root gate: three sg13g2_buf_16 trunk
repeaters, clkbuf_0_pix_clk_gated, clkbuf_1_0_0_pix_clk_gated (buf_8), the
chain clkdelay_44_pix_clk (buf_2 and buf_16), clkdelay_11_pix_clk_0 (buf_8),
clkbuf_leaf_3_pix_clk_gated (buf_4, 0.29 ns), the local gate _45931_, then
three levels of the gated subtree (0.52 ns from the gate to its sinks). The
earliest sink's path has no delay cell: clkbuf_1_1_0_pix_clk_gated, which
the clock slew stage had made an sg13g2_buf_16 (0.300 ns of slew at its
loads), clkbuf_leaf_6_pix_clk_gated (buf_8), the local gate _45912_ and
three levels. On p14's post-route database, before the clock slew stage,
the sinks spanned 2.320 to 2.865 ns; the stage's five enlarged buffers
took the earliest to 2.231 ns (its estimate) and 2.215 ns extracted.

So the window is set by a handful of gated subtrees whose routed wires and
late resizing put them 0.05 to 0.1 ns outside the rest, which is what a
tree balanced on placement estimates cannot see (runs record 15).

Change (commit 8c0d91f)
-----------------------

flow/clockslew.tcl, SKEW TRIM, after the clock slew resizing and before the
signal slew and hold repair, on the post-route extraction: pix_clk's sinks
are timed as the own check times them (late arrival, slow corner, SDC
derates). While the sinks are more than 2.77 ns late or more than 0.46 ns
apart, every clock cell on the latest sink's path is tried one step faster
and every one on the earliest sink's path one step slower, along
sg13g2_dlygate4sd3_1, _sd2_1, _sd1_1, sg13g2_buf_2, _4, _8, _16; the root
gate, the local clock gates and the pin buffer stay. The step that brings
the sinks nearest the aim is taken if it gains at least 2 ps, and none may
take its loads over the stage's 0.2 ns clock slew bound. Each trial times
only the sinks below the net that feeds the cell; all are timed again at
the end. Trimmed cells are legalized and their nets rerouted with the
stage's other changes. The aims leave 30 ps and 40 ps for the reroute and
the final extraction.

Run p16
-------

Build folder p16, commit 8c0d91f's clock slew stage and final stage (4
threads) on run p14's post-route database and extraction (p14's stages are
those of the current commit up to post-route). The stage took six steps:

====  ==============================  =======================  ==========  ==============
step  cell                            change                   path        aim excess (ns)
====  ==============================  =======================  ==========  ==============
0     clkbuf_1_0_0_pix_clk_gated      buf_8 to buf_16          latest      0.277 to 0.219
1     clkdelay_2_pix_clk_0            dlygate4sd1 to buf_2     latest      0.219 to 0.163
2     clkbuf_leaf_3_pix_clk_gated     buf_4 to buf_8           latest      0.163 to 0.125
3     clkdelay_65_pix_clk_0           dlygate4sd1 to buf_2     latest      0.125 to 0.072
4     clkbuf_leaf_6_pix_clk_gated     buf_8 to buf_4           earliest    0.072 to 0.038
5     clkdelay_4_pix_clk_0            buf_16 to buf_8          earliest    0.038 to 0
====  ==============================  =======================  ==========  ==============

The stage's estimate on the post-route wires went from 2.231 to 2.869 ns
to 2.311 to 2.767 ns. With the five clock slew resizes it changed 47 cells
and rerouted 129 nets; 0 router violations and 0 antenna nets
(clockslew.rpt). It took 34 s of the stage.

Own checks on p16's final database and extraction:

- clock tree: PASS, pix_clk insertion 2.305 to 2.770 ns (mean 2.546),
  skew 0.465 ns; SRAM A_CLK 2.330 to 2.726 ns, ungated flip-flops 2.316 to
  2.738 ns; worst clock transition 0.207 ns (slow); every free sink through
  no gate. The estimate of the stage was within 6 ps at both ends.
- hold buffers: PASS, 640 cells, 10,395 um2, 1.52%.
- utilization: PASS, 52.6% at the floorplan.

The flow's final report: setup +0.229 ns slow, hold +0.063 ns slow and
+0.041 ns fast, 8 nets over 0.8 ns of transition, no hold endpoint under
20 ps at the fast corner, 40,055 instances without fill.

``signoff run signoff/pds.toml --only slack,clocks,electrical,power`` with
its own --out on p16 (a partial run, not a sign-off)::

    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        39 of 39 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  power        4 of 4 items passed, 295 s
    figures: power_mw=51.981 period_ns=7.518 setup_slack_ns=0.22918 hold_slack_ns=0.037408

with clock_power_mw 11.824, sequential 28.497, combinational 10.743,
clock_skew_ns 0.443 (p14: 0.617) and clock_slew_ps 144.6 (limit 150).

The recording run
-----------------

A clone of main at dfec265 was made with its build folder linked to an
empty folder (/var/cache/pds-rec) and ``make signoff THREADS=8`` started in
it at 04:48. While it routed, run p16 above was made and passed, commit
8c0d91f (which changes flow/clockslew.tcl alone) was landed, and at 05:39,
during the detailed route stage, the clone was fast-forwarded to it. That
was before the clock slew stage's inputs were hashed; no earlier stage's
inputs differ between the two commits. Every stage of the run was
therefore built in the empty folder from 8c0d91f's files, and the commit
that records its csv differs from 8c0d91f only in documents, the csv and
the pending list.

Stage times at 8 threads (runtime.txt): synthesis 46 s, placement 559 s,
clock tree 459 s, global route 500 s, detailed route 2,155 s, post-route
1,340 s, clock slew 527 s, final 90 s; the final database was written at
06:24, 96 minutes after the start. The ECO stage took 1,208 s. The base's
sign-off ended at 07:02 and the ECO's at 07:21; the last own check of the
ECO at 07:39 (171 minutes in all), beside run p16's ECO and checks at 4 threads until
06:40.

The databases repeat: synthesis, clock tree, global route, detailed route
and post-route are bit-identical to run p12's, and the clock slew and final
databases to run p16's (final SHA-256 080c8edefecc09be; ECO ce2dec5f51f896cd).

Verdicts::

    SIGNOFF PASS pds: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pds_eco: 31 passed; not applicable: levels, faults, record

(``record`` is not applicable in a recording run: it wrote the figures to
runs/signoff.csv.) The base's DRC took 2,018 s with the kit's extra rules.

==================================  ==================  ==================
figure (sign-off unless marked)     base                ECO
==================================  ==================  ==================
power_mw (typical, workload)        51.981              51.974
clock_power_mw                      11.824              11.814
sequential / combinational / macro  28.497 / 10.743 /   28.482 / 10.759 /
                                    0.918               0.918
setup_slack_ns (func, slow)         +0.229              +0.282
hold_slack_ns (fast)                +0.037              +0.020 (60 ps
                                                        uncertainty)
clock_slew_ps (typical)             144.6               145.2
clock_skew_ns                       0.443               0.458
pix_clk latency, slow, mean         2.424 ns            2.424 ns
placed_cells                        40,043              40,129
cell_area_um2                       681,668             683,254
IR drop                             0.096% (1.15 mV)    0.096%
eco_cells_changed                   -                   150 (82 added,
                                                        68 resized)
==================================  ==================  ==================

Own checks of the base (``make signoff``'s chain), each with its bad case
rejected: clock tree PASS (pix_clk 2.305 to 2.770 ns, skew 0.465 ns,
limits 2.8 and 0.5 ns); utilization PASS (52.6%); hold buffers PASS (640
cells, 1.52%); scan shift PASS (8 chains, 7 x 723 + 469); four-state reset
PASS; idle power PASS (1.859 of 51.914 mW, 3.6%). The bad cases: a late
sink (insertion 4.354 ns), clk_en_q behind the root gate, an 82.2%
floorplan, a delay-cell flood (28.61%), a broken scan link, pix_out_eol without its reset
(four-state), an active idle window (213%).

Own checks of the ECO: scan order PASS (8 chains, 5,530 flip-flops in the
base's order), scan shift PASS, hold buffers PASS (642 cells, 1.52%), ECO
share PASS (154 added and resized of 40,055, 0.38%, cap 1,201), idle power
PASS (3.6%), clock wires PASS (all 1,348 clock nets with the
base's wires), clock tree PASS (pix_clk insertion 2.775 ns, skew 0.481 ns); each bad case rejected.

The ECO stage's report: 28 slew pins on 8 nets and no hold endpoint under
its margin on the base's SPEF; 80 buffers and others, 2 delay cells and 4
diodes added, 68 cells resized, 33 of them moved, 312 nets rerouted, 1,348
clock nets held, 0 router violations, 0 antenna nets.

The flow's final report of the base: setup +0.229 ns at the slow corner on
u_linebuf.sram_address[2], the endpoint and slack of sign-off's worst func
path (+0.2292 ns); hold +0.041 ns fast; 8 nets over 0.8 ns of transition;
no hold endpoint under 20 ps at the fast corner.

runs/signoff.csv, runs/timing-base.rst and runs/timing-eco.rst were
written from this run (the summaries by ``make timing-summary-base`` and
``timing-summary-eco``). The layout picture is runs/route-16.png and the
clock picture runs/clock-16.png.

The release run
---------------

runs/signoff.csv from the recording run was committed in 9829361 with the
pending list emptied (the clock_tree row's target is met), the timing
summaries and pictures. A fresh clone of 9829361 was made and its build
folder linked to the recording run's folder, and
``env -i PATH=$PATH HOME=<empty folder> make release THREADS=8`` was run in
it at 07:40. Every stage's stamp matched, so no flow stage ran again; the
GDS streaming of both revisions and the hand-off views, whose rules go by
file dates, were redone. It took 30 minutes 5 seconds, beside a CI dry run.
This is a release run on a clean checkout of one commit, but not from an
empty build folder.

Verdicts under the release bars::

    SIGNOFF PASS pds: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pds_eco: 32 passed; not applicable: levels, faults

``record`` passed in both (20 of 20 and 21 of 21 items: every figure
within its bar of runs/signoff.csv), and the figures were those of the recording run.
DRC took 816 s and 854 s; sign-off left out the kit's extra rules, as it
does for a release of over 10,000 cells (they passed in the recording
run). Every own check passed and every bad case was rejected, base and
ECO: clock tree (2.770 / 0.465 ns and 2.775 / 0.481 ns), utilization, hold
buffers, scan shift, four-state reset, idle power, ECO scan order, ECO
share, clock wires.

A second release run was then started from nothing: a fresh clone of
9829361 with its build folder linked to a new empty folder, and
``env -i PATH=$PATH HOME=<empty folder> make release THREADS=8`` at 08:23.
Its final database was written at 09:42 with SHA-256 080c8edefecc09be,
bit-identical to the recording run's. By 10:35 it had given::

    SIGNOFF PASS pds: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pds_eco: 32 passed; not applicable: levels, faults

with every own check of the base passing and its bad cases rejected, and
the ECO's scan order, scan shift, hold buffer and share checks passing with
their bad cases. The ECO's idle power, clock wire and clock tree checks
were still running when the run was stopped for this record's landing, so
this second release run is not complete.

The CI dry run of 9829361 (.ci/run on a clean clone with an empty HOME)
exited 0 in 13 minutes 27 seconds.

Targets of release 1.1
----------------------

==================================================  ============  ===========================
target                                              limit         release 1.1 (this record)
==================================================  ============  ===========================
power on the workload, typical (power_mw)           55.0 mW       51.98 mW (ECO 51.97)
clock network power (clock_power_mw)                15.0 mW       11.82 mW (ECO 11.81)
pix_clk insertion, own check, slow, extracted       2.8 ns        2.770 ns (ECO 2.775)
pix_clk skew, own check                             0.5 ns        0.465 ns (ECO 0.481)
flow against sign-off, worst func setup, slow       0.05 ns       0: +0.229 and +0.229 ns on
                                                                  u_linebuf.sram_address[2]
flow paths that no sign-off mode times              none          none (runs record 14)
clock pin slew, typical                             150 ps        144.6 ps (ECO 145.2)
hold buffers                                        under 8%      1.52% (ECO 1.52%)
idle power                                          at most 15%   3.6% (ECO 3.6%)
ECO share of the base's instances                   3%            0.38%
==================================================  ============  ===========================

What this record leaves open
----------------------------

- The second release run, from an empty build folder, did not finish
  (below).
- The ECO revision's hold slack at the fast corner is +0.020 ns over its
  60 ps uncertainty (release 1.0: +0.058 ns); the ECO repairs hold to its
  20 ps margin.
- The flow's final stage leaves 8 nets over 0.8 ns of transition for the
  ECO (release 1.0: 4); the ECO repaired them (worst 0.739 ns at the slow
  corner).
- The skew trim works one cell at a time on the two extreme paths and
  was tried on one placement only (this record's).
