Release 1.2, first pass: one set of cell views, the kit's own
===============================================================

Release 1.1 was mapped with the kit's own standard-cell Liberty (revision
0.1.4) and placed, repaired, reported and signed off with the flow
platform's copy (revision 0.1.3). Release 1.2 reads the kit's copy
everywhere. RTL of 293c4ba, HIDDEN 1, outline, pins, constraints and bench of
release 1.1.

The two revisions
-----------------

``make lib-compare`` (scripts/liberty_compare.py) reads both revisions at
each of the three corners. The results are the same at every corner:

=====================================  ==========================  ==========================
item                                   0.1.3 (June 2025)           0.1.4 (November 2025)
=====================================  ==========================  ==========================
pin capacitance ranges                 412, bounds equal           394 of 412 widened
sg13g2_sdfrbpq_1 CLK, rise, typical    2.978 to 2.978 fF           2.730 to 3.178 fF
cells with other timing tables                                     10: a21oi_1, a21oi_2,
                                                                   a22oi_1, dfrbpq_1, dfrbpq_2,
                                                                   nand4_1, nor4_2, o21ai_1,
                                                                   sdfrbp_1, sdfrbp_2
buffers, delay cells, sg13g2_slgcp_1   same tables                 same tables
=====================================  ==========================  ==========================

The script keys each timing group by pin, related pin, type, sense and
condition and compares its tables. It ignores the SDF condition strings,
which 0.1.4 rewrites in 21 further cells without changing a table. The
SRAM's Liberty files are the kit's in both releases.

With a range, OpenSTA takes the upper bound for late arrivals and the lower
one for early arrivals. A clock tree therefore reads later at its latest
sink and earlier at its earliest, and a hold check between two branches
loses on both sides.

Release 1.1 on the kit's views
------------------------------

Release 1.1's final and ECO databases (recording run of runs record 16,
final SHA-256 080c8edefecc09be, ECO ce2dec5f51f896cd) were timed with the
new sign-off configurations by ``signoff run signoff/pds.toml --only
slack,clocks,electrical,power --out ...`` and the same for
signoff/pds_eco.toml. The timing summaries were written from those runs by
scripts/timing_summary.py. The own clock check (``make check-clock-tree``)
and ``make clock-arrivals`` read the same databases with the kit's views.

==================================  =====================  =====================  =====================  =====================
figure                              base, 0.1.3            base, 0.1.4            ECO, 0.1.3             ECO, 0.1.4
==================================  =====================  =====================  =====================  =====================
setup, func, slow                   +0.229                 +0.007                 +0.282                 +0.045
hold, func and shift, slow          +0.098                 +0.056                 +0.109                 +0.070
hold, func and shift, typical       +0.070                 +0.037                 +0.072                 +0.042
hold, func and shift, fast          +0.037                 +0.010                 +0.020                 **-0.009**, 4 ends
worst transition, slow (limit)      1.121 (1.2)            1.121 (1.2)            0.739 (0.8)            0.745 (0.8)
clock pin slew, typical (ps)        144.6                  145.5                  145.2                  146.1
sign-off skew, port skew (ns)       0.443, 0.228           0.443, 0.228           0.458, 0.237           0.458, 0.237
power, clock power (mW)             51.98, 11.82           52.74, 12.03           51.97, 11.81           52.74, 12.02
own clock check, insertion, skew    2.770, 0.465           **2.804**, 0.468       2.775, 0.481           **2.808**, 0.486
==================================  =====================  =====================  =====================  =====================

Setup in shift mode is over 21 ns at every corner, and typical and fast
setup over 1.1 ns, in all four columns. No pin is over its transition or
capacitance limit. The worst setup path of the base on 0.1.4 is
drain[0] to u_linebuf.sram_address[2]; the ECO's is u_interp weight[0][31]
to group_sum[0][35].

Two classes fail and three move:

- ECO hold at the fast corner, both modes, 4 endpoints. The worst path is
  a scan path between neighbours (u_linebuf.win_pix[269] to
  u_linebuf.history[68] SCD). On 0.1.4 its launch clock arrives 23 ps
  earlier (0.989 against 1.011 ns) and its capture clock 18 ps later
  (1.202 against 1.184 ns), from the widened CLK pin ranges, and the
  library hold time moves by 0.4 ps. Every stage that repairs hold (global
  route, post-route, clock slew, final report, ECO) timed on 0.1.3, so
  none saw it. Cause reached by the views of every stage.
- Own clock check insertion, 2.804 and 2.808 ns against 2.8 ns. The skew
  trim of the clock slew stage aimed at 2.77 ns on 0.1.3 and the late
  arrivals read 34 ps later on 0.1.4. Cause reached by the clock slew
  stage's trim timing on the kit's views.
- Setup falls 0.22 to 0.24 ns, most of it on paths through the changed
  flip-flops and gates. Cause reached by placement and every repair on the
  kit's views.
- Hold at slow and typical falls 30 to 40 ps but stays positive.
- Power rises 0.76 mW, 0.21 mW of it in the clock network, from the upper
  capacitance bounds of the switching pins. Both stay inside the goals.

Change: one set of views (commits 951f836, 7d646b6)
---------------------------------------------------

flow/config.tcl names the kit's cell and SRAM Liberty folders once
(``cell_views``, ``macro_views``) and every stage, report, own check and
view writer reads the files below them. scripts/views.py gives the same
names to the Python scripts (timing summary, idle power, four-state reset).
Synthesis already mapped with the kit's copy, so the netlist did not
change. signoff/pds.toml and signoff/pds_eco.toml list the kit's three
corners with ``lib`` under ``$cell_views`` and the SRAM's Liberty by role
under ``$macro_views``, two [vars] entries that scripts/check_views.py
(``make views-check``, in CI) holds equal to flow/config.tcl's. The check
also fails on any file that names the flow platform's Liberty folder,
apart from mk/views.mk, whose ``make timing-lib013`` and ``make
lib-compare`` read that folder for information, and the bad case;
``make views-check-bad`` shows it failing.

The information run sets the two [vars] with -D. On release 1.1's final
database it gave sign-off's release 1.1 figures exactly (power 51.981 mW,
setup +0.22918 ns, hold +0.037408 ns), so sign-off's default views for the
kit are the folder that -D names.

Run r1
------

Build folder r1, commit 951f836, ``make signoff THREADS=8`` from an empty
folder. Synthesis, scan, floorplan and grid came out bit-identical to
release 1.1's. Placement timed on 0.1.4 ended at +0.005 ns (1.1: +0.075 ns)
with 647,236 um2 of cells (1.1: 629,152 um2). The tree stage then read

::

    pix_clk  slow corner: 5064 registers, insertion 2.267 to 2.911 ns, skew 0.644 ns
    slow setup WNS -0.089 ns TNS -0.093 ns, hold WNS 0.077 ns TNS 0.000 ns

against 2.290 to 2.684 ns and 0.393 ns in release 1.1. ``make
clock-arrivals`` with ``ARRIVALS_SPEF=none ARRIVALS_CLOCK_WIRE_SCALE=1.3``
on the tree stage's database put 3,149 of the 3,241 sinks outside the
local gates over 2.80 ns (late arrival with derates), all below
clkbuf_regs_1_pix_clk. Their path starts with the chain clkdelay_40_pix_clk,
an sg13g2_buf_2 at (388.8, 200.3) um and its sg13g2_buf_16 end at (763.7,
442.3) um: the buf_2 drove the 0.6 mm between them alone and took
0.450 ns. In release 1.1 the same chain's two cells stood 4 um apart. The
delay cell stage had spread each remade chain along the line from the old
chain's first cell to its last, and the placement on 0.1.4 put those two
far apart. The shortest make of the chain (one link and its end) still
delayed the register tree 0.3 ns past the balance's ceiling of 2.615 ns.
Run r1 was stopped during global routing.

Change: chain cells together (commit 1237f1d)
---------------------------------------------

flow/cts.tcl places every cell of a remade chain where the old chain
began. The end buffer, sized to its loads as before, drives the wire to
them, so a link's delay stays near its nominal figure.

Run p18 (tree stage on r1's placement, 6 threads):

::

    pix_clk  slow corner: 5064 registers, insertion 2.262 to 2.646 ns, skew 0.384 ns
    slow setup WNS -0.035 ns TNS -0.037 ns, hold WNS 0.021 ns TNS 0.000 ns
    hold cells added: 462, 7523 um2

The tree stage's database of p18 is bit-identical to that of the later
whole build at 8 threads (runs below), so p18's later stages preview that
build's. Run p18 went on at 8 threads from global routing, by hand, stage
by stage:

==============================  ======================================  ======================================
stage                           release 1.1 (record 16, 0.1.3)          p18 (0.1.4)
==============================  ======================================  ======================================
placement, worst slack          +0.075 ns, 629,152 um2                  +0.005 ns, 647,236 um2
tree stage, slow setup WNS      +0.058 ns                               -0.035 ns
global route, before repair     -1.044 ns                               -0.941 ns
global route, after repair      -0.258 ns (TNS -3.86 ns)                -0.645 ns (TNS -12.97 ns)
routed and extracted            +0.258 ns                               -0.543 ns (one endpoint), next +0.117 ns
post-route slew and cap misses  20, 36 SRAM inputs buffered             147, 124 SRAM inputs buffered
skew trim (estimate)            6 steps, 2.311 to 2.767 ns              4 steps, 2.351 to 2.794 ns
final, slow setup WNS           +0.229 ns                               **-0.018 ns**
own clock check                 2.305 to 2.770 ns, 0.465 ns             2.353 to 2.788 ns, 0.435 ns (pass)
instances without fill          40,055                                  41,960
==============================  ======================================  ======================================

The routed miss (u_linebuf.age_word[54], three sg13g2_buf_1 in a row
driving 0.10 to 0.23 pF with up to 1.16 ns of slew) was mended by the
post-route stage's slew repair. The final miss is u_linebuf.sram_address[5]
from drain[0]:

::

     4    0.231    0.376    0.423    7.124 ^ place12161/X (sg13g2_buf_4)
     8    0.195    0.622    0.654    7.779 ^ fanout26684/X (sg13g2_buf_2)
     1    0.200    0.642    0.555    9.024 ^ place12058/X (sg13g2_buf_2)
                   0.658    0.083    9.107 ^ u_linebuf.sram_address[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                           -0.500    9.089   library setup time
                                    -0.018   slack (VIOLATED)

Two buf_2 drive 0.2 pF of routed wire each, under the slew repair's bound,
and the register's setup time grows with the 0.66 ns slew at D. No stage
after global routing repaired setup.

The global route read 0.39 ns worse than in release 1.1, and its worst
path had 14 sg13g2_buf_1 rebuffer cells in series (1.5 ns). A trial on
p18's global-route database removed every chained rebuffer cell (168) and
repaired again: -0.613 ns against -0.645 ns, and a 14-cell chain came back.
The trial is runs/17-rebuffer-trial.tcl, run as a stage would be
(``BUILD_DIR=build/pds STAGE_DIR=... THREADS=6 openroad -exit
runs/17-rebuffer-trial.tcl``) on p18's folder. The chains were left alone.

Change: setup repair after the skew trim (commits 0dead76, 619e57d)
--------------------------------------------------------------------

A first try (0dead76) ran ``repair_timing -setup`` in the post-route stage.
On p18 it found no violation (``RSZ-0098 No setup violations found``) and
left that stage's database bit-identical, because the path was still at
+0.088 ns on the post-route extraction. The loss came in the clock slew
stage, whose skew trim moved clock arrivals by up to 0.1 ns without looking
at the data paths (here wire24991 from buf_16 to buf_8,
clkbuf_4_0_0_pix_clk_gated_regs from buf_8 to buf_16, and two delay cells).
Commit 619e57d takes the post-route repair out and runs ``repair_timing
-setup`` with the flow's 0.05 ns setup margin in the clock slew stage,
after the trim and the signal slew repair and before its hold repair.
Changed cells are legalized and their nets rerouted with the stage's other
changes.

Run p18 after the setup repair
------------------------------

p18's post-route database was kept (the post-route stage with and without
its setup repair gave the same bytes), and the clock slew and final stages
of commit f37752f were run on it at 6 threads. The skew trim took the same
four steps, and the stage's setup repair then found three endpoints under
the margin and resized one cell:

::

    skew trim: pix_clk sinks 2.070 to 2.853 ns before, 2.351 to 2.794 ns after 4 steps (estimate on the post-route wires)
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    slow setup WNS 0.124 ns TNS 0.000 ns, hold WNS 0.125 ns TNS 0.000 ns
    fast setup WNS 1.642 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns
    nets over 0.8 ns of transition: 0

The own clock check (``make check-clock-tree``) and ``signoff run
signoff/pds.toml --only slack,clocks,electrical,power`` with its own --out
read the final database:

=====================================  ==========================  ==========================  ==========================
figure                                 release 1.1, 0.1.3          release 1.1 on 0.1.4        p18 (0.1.4)
=====================================  ==========================  ==========================  ==========================
setup, func, slow                      +0.229 ns                   +0.007 ns                   +0.124 ns
hold, fast / typical / slow            +0.037 / +0.070 / +0.098    +0.010 / +0.037 / +0.056    +0.043 / +0.071 / +0.125
flow's final against sign-off's        same endpoint, equal        \-                          out_dolp[4], +0.124 both
clock pin slew, typical                144.6 ps                    145.5 ps                    118.3 ps
sign-off skew, port skew               0.443, 0.228 ns             0.443, 0.228 ns             0.411, 0.211 ns
own clock check                        2.305 to 2.770, 0.465 ns    2.336 to 2.804, 0.468 ns    2.358 to 2.793, 0.436 ns
power, clock power                     51.98, 11.82 mW             52.74, 12.03 mW             **55.91**, 14.41 mW
sequential, combinational              28.50, 10.74 mW             28.58, 11.21 mW             28.65, 11.93 mW
transition and capacitance             0 over                      0 over                      0 over
=====================================  ==========================  ==========================  ==========================

Hold figures hold in both modes. The flow's final slack equals sign-off's
on the same endpoint, so the setup margin (0.05 ns) carries no correlation
error on the new views. The skew trim's estimate (2.794 ns) read the
extracted final 1 ps late; the trim stopped 24 ps over its aim, since no
single step on the latest sink's path gained 2 ps.

Power misses the 55.0 mW goal by 0.91 mW. ``make power-breakdown`` on p18
and on release 1.1's final database with the 0.1.4 sign-off run above:

============================  ===================  ===================
kind                          1.1 on 0.1.4         p18
============================  ===================  ===================
other clock tree buffers      645 cells, 5.37 mW   699 cells, 7.56 mW
clock leaf buffers            539, 5.48 mW         557, 5.64 mW
other buffers and inverters   9,237, 4.47 mW       10,997, 5.05 mW
flip-flops                    5,536, 28.58 mW      5,536, 28.65 mW
hold delay cells              597, 0.20 mW         632, 0.27 mW
============================  ===================  ===================

The tree of the 3,159 ungated-by-local-gate registers is one level deeper
on p18's placement: 117 buffers drive the leaves at 3.20 mW (1.1: 115 at
1.92 mW at the level below), and the tree holds 194 sg13g2_buf_16 against
78. The tree
stage sizes only the leaves (``clock_sized_levels`` 1) against
``clock_slew_bound`` (0.10 ns, slow, placement estimate), and the builder
leaves buf_16 on every level above. The sign-off clock pin slew is 118 ps,
so the tree is stronger than the 150 ps limit asks. This is the first
attempt on the power goal; it stands in signoff/pending.

Pictures of p18's final database: the layout (runs/route-17.png, written by
flow/stream.py) and the clock nets by layer (runs/clock-17.png,
``make clock-picture``).

.. image:: route-17.png
   :width: 480

.. image:: clock-17.png
   :width: 480

Settings derived again on the kit's views
-----------------------------------------

=====================================  ==============  ===============================================================
setting (file)                         value           on 0.1.4
=====================================  ==============  ===============================================================
delay links and end buffer (cts.tcl)   0.62, 0.42,     stand: the tables of the buffers, delay cells and
                                       0.26, 0.10,     sg13g2_slgcp_1 are the same in both revisions
                                       0.12 ns         (``make lib-compare``); the balance measures every chain
clock wire capacitance (cts.tcl)       x1.3            stands: on release 1.1's final database with the kit's
                                                       views the estimate reads the extracted sinks +0.012 ns on
                                                       average, sd 0.049 ns (``make clock-arrivals
                                                       ARRIVALS_SPEF=none ARRIVALS_CLOCK_WIRE_SCALE=1.3`` against
                                                       the extracted run; record 15 on 0.1.3: +0.015, 0.051 ns)
skew trim aims (clockslew.tcl)         2.77, 0.46 ns   stand: the trim's estimate read p18's final extraction 1 ps
                                                       early (release 1.1's run p16: 6 ps), well inside the 30
                                                       and 40 ps that the aims leave
clock sink slew (clockslew.tcl)        0.20 ns         stands: sign-off's clock pin slew is 118.3 ps of 150
leaf bound (cts.tcl)                   0.10 ns         open, with the power goal: the tree is stronger than the
                                                       limit asks (118 ps); tree-stage trials below
setup margin (config.tcl)              0.05 ns         stands: the flow's final slack equals sign-off's on the
                                                       same endpoint (+0.124 ns on p18)
slew margins (config.tcl, stages)      30, 45 %        stand: no transition or capacitance miss at sign-off,
                                                       no net over the ECO's 0.8 ns at the final stage
hold margin (config.tcl)               0.06 ns         stands: +0.043 ns at fast, +0.071 typical, +0.125 slow
ECO hold margin (eco_config.tcl)       0.03 ns         stands: 9 ps lost from the ECO's repair to sign-off on
                                                       p18's ECO (below)
=====================================  ==============  ===============================================================

ECO on run p18
--------------

The ECO stage (``make eco BUILD=build/e18 ECO_BASE=build/base18
THREADS=4`` on a frozen copy of p18's final folder) and a partial sign-off
of signoff/pds_eco.toml (slack, clocks, electrical, power, own --out):

::

                     slew       | slow corner                                   | fast corner
    parasitics       pins  nets | holds     WNS      TNS    hold     TNS | holds     WNS      TNS    hold     TNS
    base SPEF           0     0 |     0   0.124    0.000   0.105   0.000 |     0   1.642    0.000   0.020   0.000
    repair estimate     0     0 |     0   0.124    0.000   0.105   0.000 |     0   1.642    0.000   0.030   0.000
    added and resized     161 of 1259 (0.38% of the base)
    held clock nets      1419
    router violations       0
    ECO SPEF            0     0 |     0   0.124    0.000   0.091   0.000 |     0   1.643    0.000   0.019   0.000

=====================================  ==========================  ==========================
figure                                 release 1.1 ECO on 0.1.4    p18's ECO (0.1.4)
=====================================  ==========================  ==========================
hold, fast / typical / slow            **-0.009** / +0.042 /       +0.021 / +0.043 / +0.091
                                       +0.070 ns                   ns, both modes
setup, func, slow                      +0.045 ns                   +0.124 ns
worst transition (0.8 ns)              0.745 ns                    0.752 ns
clock pin slew, typical                146.1 ps                    119.9 ps
own clock check                        2.808 ns, 0.486 ns          2.784 ns, 0.426 ns (pass)
power, clock power                     52.74, 12.02 mW             **55.92**, 14.41 mW
=====================================  ==========================  ==========================

The ECO repaired hold to +0.030 ns on its estimate, its own extraction read
+0.019 ns and sign-off +0.021 ns, a loss of 9 ps (release 1.1 on 0.1.3:
+0.032, +0.027 and +0.020 ns, 12 ps). The 30 ps margin of
flow/eco_config.tcl therefore stands. The final stage had left no net over
0.8 ns; the ECO's slew repair, 25% under that limit, found 157 pins, resized
76 cells and added 80 buffers on 81 nets. The hold repair's table then read
+0.020 ns before and +0.030 ns after without adding a cell, and the five
diodes came from the antenna repair. Its share, 161 of 41,970 instances,
is 0.38%.

Hand-off models of the current flow
-----------------------------------

The make build of f37752f (build folder rec5) wrote the base revision's
views from p18's final database. ``make handoff-compare
HANDOFF_OLD=<release 1.1's handoff/base folder>`` against release 1.1's
models, slow corner (largest value over a port's bits; clock to output at
20 fF):

===============================  ==================  ==================
item                             release 1.1         current flow
===============================  ==================  ==================
pix_clk clock tree path, max     2.582 ns            2.654 ns
pix_clk clock tree path, min     2.038 ns            2.042 ns
pix_clk pin capacitance          23.6 fF             25.1 fF
apb_pclk pin capacitance         99.2 fF             104.9 fF
pix_in_data setup, hold          -1.250, 1.928 ns    -1.310, 1.564 ns
pix_out_data clock to output     3.260 ns            3.289 ns
scan_en pin capacitance          2.7 fF              4.9 fF
===============================  ==================  ==================

Tree-stage trials on the power goal
-----------------------------------

Two settings of the tree stage were tried on p18's placement, each judged
at the tree stage only, with runs/17-clock-power-estimate.tcl (typical
corner, placement estimate, default activity, so a comparison between trees
and not a sign-off figure). The script reads release 1.1's tree at 10.38 mW
at its tree stage and 10.43 mW at its final stage, and p18's at 12.10 and
12.14 mW, so it tracks the final tree.

==========================================  ==================  ===========================  ========================
tree stage (flow/cts.tcl)                   clock, estimate     pix_clk insertion (stage)    slow setup WNS (stage)
==========================================  ==================  ===========================  ========================
as committed (p18)                          12.10 mW            2.262 to 2.646 ns, 0.384     -0.035 ns
leaf bound 0.12 ns                          11.84 mW            2.254 to 2.679 ns, 0.425     -0.032 ns
leaves and the level above sized (0.10 ns)  10.16 mW            2.721 to 3.164 ns, 0.443     -0.114 ns
level above the leaves at 0.06 ns           10.30 mW            2.575 to 2.953 ns, 0.379     -0.147 ns
==========================================  ==================  ===========================  ========================

The leaf bound barely moves the clock power. Sizing the level above the
leaves recovers the 1.9 mW that the deeper tree costs, but every sink comes
0.45 ns later, past the 2.8 ns insertion limit, which the balance cannot
take back. A bound of its own for that level (0.06 ns, with the leaves at
0.10 ns) still made 73 of its buffers sg13g2_buf_2, and the latest free
sink came 0.3 ns later (the balance's ceiling 2.901 ns against 2.584 ns).
The next attempt sizes that level only where the subtree's latest sink
stays under the latest free sink, so that the balance keeps its ceiling.
None of the trials was carried on to the final stage. Each is flow/cts.tcl
run as the tree stage on p18's folder with ``clock_slew_bound`` 0.12, with
``clock_sized_levels`` 2, or with runs/17-tree-level-bound.patch applied.

Open
----

- The power goal (55.91 mW against 55.0 mW on p18, first attempt), in
  signoff/pending. The deeper register tree's level above the leaves is
  where the next attempt starts.
- ``make signoff THREADS=12`` of commit f37752f from an empty build
  folder (build folder rec5) rebuilt every stage from synthesis to the
  final database bit-identical to p18's (final SHA-256 1d4c0823605c0645),
  in 101 minutes to the final stage, so p18's figures are those of that
  commit's make build, and the thread count did not change the result.
  Its whole sign-off of the base (``signoff run signoff/pds.toml
  --record``) passed 29 checks, DRC (1,920 s), LVS, equivalence, bench,
  gate simulation, coverage, mutants, crossings, IR and routing among
  them, and failed only the power goal (55.909 mW; that clone predates the
  pending row). Its ECO stage gave a database bit-identical to p18's ECO.
  The run was stopped for this landing during the ECO's sign-off and
  before the own checks, so runs/signoff.csv and the timing summaries
  still come from release 1.1, and the ECO revision's function, layout and
  deck checks and the own checks other than the clock tree have not run
  on the kit's views.
- The skew trim stopped 24 ps over its insertion aim on p18 (the own
  check read 2.793 ns against 2.8 ns): with several subtrees near the
  latest arrival, no single step on the latest sink's path gains 2 ps.
- Run r1's and p18's stages were partly run by hand (stage scripts with
  BUILD_DIR and STAGE_DIR) rather than by make, at 6 and 8 threads; the
  make build above reproduced them.
