Release 1.2: mended RTL, the level above the leaves, and the recording run
==========================================================================

Three faults against the interface specification were mended in the RTL
(commit 4be4a49), and the tree stage sizes the level of the pixel clock tree
above the leaves where the balance can take the delay (commit a1799e5). Both
revisions were then built again from an empty build folder and signed off.
HIDDEN 1, outline, pins and constraints of release 1.1, the kit's cell views
of runs record 17.

The faults
----------

Frame end. A frame is active up to and including the cycle in which its
last result is on the output ports, and a pixel belongs to the cycle in
which it is at the input port. The line buffer judged its registered pixel,
a cycle after the port, against ``active | frame_active`` of that later
cycle, in which the frame had ended. A pixel in the last result's cycle
therefore set ERR_SOF instead of ERR_OVERRUN, and a start of frame there
began a new frame. The line buffer now judges it against ``frame_active_q``
from pds_top, the activity of the cycle in which the pixel was at the port,
or against a frame that the previous pixel started. The two differ only in
the cycle after the last result's, so ``frame_active`` itself, and with it
the load of the active copy, the root gate's enable and FRAME_COUNT, are
unchanged, and every rule of Configuration update stands. Reloading the
drain counter to 25 instead would have kept every frame active a cycle past
its last result, against the definition of an active frame, and moved the
earliest load and FRAME_COUNT with it.

Status transfer. Both remaining faults came from one side of the status
handshake being reset while the other acted on it:

- apb_presetn cleared the APB side's acknowledge. The pixel side then held
  its request through the reset and never reloaded ``status_hold``, so the
  first copy after a long reset was the state from when the reset came.
- pix_rst_n cleared the pixel side's request and acknowledge synchronizer
  while the APB side, whose synchronizer already held the request, went on
  to copy. ``status_hold`` then loaded the reset state a few ns before the
  copying apb_clk edge, inside the one pixel period that the constraints
  allow on that path.

Both sides of the transfer are now reset by apb_presetn, the pixel side
through a new synchronizer of pix_clk (``u_status_rst_sync``), and
pix_rst_n resets neither. During a pixel reset the transfer goes on and
carries the reset state. An assertion in pds_regs fails whenever
``status_hold`` loads new data while the APB side's synchronizer holds a
request that it has not acknowledged.

The update handshake was read for the same cause. Its pixel side is reset
by pix_rst_n alone, which the interface specification allows for (an update
that loaded before the reset is loaded again or lost, and CFG_LOST shows
which), and the staging data cannot change while the request is visible to
the pixel side. It was left as it is.

Function
--------

``signoff run signoff/pds.toml --only lock,design,bench`` with the locked
bench copied into tb/:

==================  ===========================================  =================
run                 RTL before the mend (4b6a410)                4be4a49
==================  ===========================================  =================
test=framing        fail: STATUS 000a0088, 000a0090 expected     pass
test=apbreset       fail: STATUS 00100000 after the reset        pass
other 14 runs       pass                                         pass
==================  ===========================================  =================

The Verilator on the build machine evaluates immediate assertions without
``--assert``, so the bench runs the new assertion too. With the previous
status handshake put back into the mended RTL
(tests/cases/status_reset_pixel_side.patch), test=pixreset of the locked
bench fails on it (``%Error: pds_regs.sv:399: Assertion failed in
pds_tb.dut.u_regs``), and test=apbreset fails as above.

``--only lock,design,bench,coverage,mutants`` on 4be4a49 passed (coverage 3
of 3, mutants 2 of 2). One mutant survived: ``u_regs.status_load`` stuck at
1, which loads the holding register in every cycle and differs only in the
timing of a crossing, which a simulation without delays cannot show.

``make status-resets`` (scripts/status_resets.py, tests/status_resets_tb.sv)
runs the RTL with the assertion through 2,000 rounds of pix_rst_n,
apb_presetn or both at random times against free-running clocks, with
framing errors and frames between, and reads STATUS over APB. It passes on
the mended RTL (seeds 1 to 300, and three seeds of 50,000 rounds). Its bad
cases both fire the assertion: the previous handshake in round 14 (seeds 1
to 300: rounds 1 to 25), and the surviving mutant above
(tests/cases/status_load_always.patch) in round 3. A patch that changes
nothing is reported as passed. Without the assertion, 8 seeds of 20,000
rounds on the previous handshake read no wrong STATUS, since a copy in
zero-delay simulation is all or nothing.

A weakness remains: pix_rst_n is asserted asynchronously, so a load of
``status_hold`` at the pix_clk edge next to the assertion can take some
bits from before the reset and some after, as any register that samples
reset flip-flops can. That state reaches STATUS in the next transfer and is
replaced by the reset state in the one after.

The level above the leaves
--------------------------

The power goal of 55.0 mW was missed on the kit's views by 0.91 mW (runs
record 17), and the ungated register tree's level above the leaves drew
3.2 mW, mostly in sg13g2_buf_16. Sized like the leaves, that level had
taken the latest sinks, and with them the balance's ceiling, 0.3 to 0.5 ns
later. The tree stage now sizes each buffer over leaves to the smallest
size that keeps the transition at its loads under the leaves' bound and
every sink below it at or ahead of the latest sink that no chain delays,
plus the delay of any chain above it less its end buffer, which the balance
gives back (commit a1799e5). The subtrees that set the ceiling keep their
size.

Tree stage on one placement, before and after, 4 threads each, clock group
power from runs/17-clock-power-estimate.tcl (typical corner, placement
estimates, so an estimate):

==========================  ======================  ======================
figure                      before                  after
==========================  ======================  ======================
buffers made smaller        -                       144 (97 buf_16 to buf_4)
balance ceiling             2.584 ns                2.584 ns
pix_clk insertion           2.262 to 2.646 ns       2.251 to 2.632 ns
clock group power           12.10 mW                10.39 mW
slow setup before repair    -0.035 ns               -0.073 ns
==========================  ======================  ======================

First recording run
-------------------

``make signoff THREADS=12`` in a clone of a1799e5 with an empty build
folder (run rec6), fast-forwarded to d2d078a during its tree stage (the
status check's files and make targets, none of them a stage input). Synthesis to the final stage took 54
minutes (route 880 s, post-route 561 s, clock slew 419 s).

Sign-off of the base: 28 passed, among them crossings with the new
synchronizer, equivalence, gate simulation, bench, coverage, mutants, LVS,
DRC (1,385 s) and IR. Power 54.03 mW (clock 12.32, sequential 28.79,
combinational 11.99, SRAM 0.92), under the goal, so the pending row had
nothing left to hold. Failed: setup, -0.298 ns on u_dolp.out_dolp[7]. The
ECO's sign-off failed on the same path only (30 passed). The own clock check
read 2.936 ns and skew 0.580 ns, and two ECO bad cases were refused for
another reason, since their edits named release 1.1's nets.

Causes, read on rec6's databases:

- The tree stage's balance still moved 9 to 11 chains in its last round, on
  this placement with either tree stage, and left an SRAM clock pin behind
  four nested chains at 2.834 ns against a ceiling of 2.657 ns.
- The skew trim took one step. The latest sink, that SRAM pin at 2.928 ns,
  stood 0.7 ps above ten gated subtrees, so a 0.2 ns step on its chain gained
  0.7 ps, under the 2 ps that a step needs. The trim now also takes a step
  that leaves the latest and earliest sinks no worse and lowers the sum of
  every sink's distance outside the aims, for up to 80 steps.
- The setup repair after the trim strung 17 sg13g2_buf_1 in series onto
  out_dolp[7]'s path, from -0.105 ns on the post-route extraction to -0.298
  ns at the final stage. Without buffering, buffer removal and pin swaps
  still read worse after the repair than before. It now only resizes.
- The trim, which looks only at arrivals, left u_dolp.quotient[6]'s clock at
  2.67 ns and out_dolp's at 2.29 ns. A useful skew step now follows the
  trim: on the 50 worst setup paths, a clock cell up to five levels above
  the capture register goes one step slower, or above the launch register
  one step faster, while the sinks stay within the trim's aims, fast hold
  does not go below zero and the clock slew bound holds.

Trials of the clock slew and final stages on rec6's post-route database (8
threads), with the final stage's slow setup and ``make clock-arrivals`` on
the final database:

===========================================  ==========  =====================
clock slew stage                             setup       pix_clk insertion
===========================================  ==========  =====================
rec6 (before)                                -0.298 ns   2.356 to 2.936 ns
t5: trim across plateaus, no new buffers     -0.058 ns   2.365 to 2.804 ns
t6: + useful skew on leaf cells              -0.039 ns   2.366 to 2.804 ns
t7: + three levels, sizing-only repair       -0.003 ns   2.365 to 2.804 ns
t8: + five levels, 50 paths                  -0.002 ns   2.365 to 2.804 ns
t9: + insertion aim 2.75 ns                  +0.035 ns   2.371 to 2.782 ns
===========================================  ==========  =====================

In t5 to t8 the trim's estimate of 2.770 ns ended at 2.804 ns on
u_linebuf.flush_run, a register alone behind its clock gate, so the aim was
lowered by 20 ps. t9 is commit bd8de86: 20 trim steps, seven useful skew
steps (-0.109 to +0.014 ns, estimate), and the sizing-only repair to +0.037
ns; fast hold +0.059 ns.

Recording run
-------------

``make signoff THREADS=12`` in a clone of bd8de86 with an empty build folder
(run rec7): 60 minutes to the final GDS (place 416 s, tree 339 s, global
route 484 s, detailed route 802 s, post-route 723 s, clock slew 684 s).
Synthesis to post-route was bit-identical to rec6, and the final database to
t9's at 8 threads (SHA-256 1d9d9d6004b9a71c).

Sign-off of the base, ``signoff run signoff/pds.toml --record``: SIGNOFF
PASS, 30 passed.

=====================================  ======================  ======================
figure (base)                          run p18 (record 17)     rec7
=====================================  ======================  ======================
setup, func, slow                      +0.124 ns               +0.035 ns (u_dolp.variance[26])
hold, fast, typical, slow              +0.043, +0.071, +0.125  +0.038, +0.082, +0.163 ns
power on the workload, clock power     55.91, 14.41 mW         54.05, 12.36 mW
sequential, combinational, SRAM        28.65, 11.93, 0.92 mW   28.79, 11.98, 0.92 mW
clock pin slew, typical                118.3 ps                115.0 ps
sign-off latency, skew, port skew      2.430, 0.411 ns         2.490, 0.378, 0.180 ns
own clock check, insertion, skew       2.358 to 2.793, 0.436   2.371 to 2.782, 0.411 ns
placed cells, cell area                41,970                  41,950, 709,303 um2
hold buffers (own check)               -                       808 cells, 1.85%
IR drop                                -                       0.10% (1.20 mV)
=====================================  ======================  ======================

The flow's final stage read the same worst setup path and slack as
sign-off. Sign-off's mutants run reports the one survivor above
(``u_regs.status_load`` stuck at 1, 29 of 30 and 20 of 20 in control
logic). Every own check of the base passed with its bad cases: clock tree,
utilization, hold buffers, scan shift (8 chains, 6 x 723 + 724 + 469),
four-state reset, status resets, idle power (1.665 of 54.058 mW, 3.1%).

Sign-off of the ECO revision, ``signoff run signoff/pds_eco.toml --record``
on the ECO stage's database: SIGNOFF PASS, 31 passed. 190 of the base's
41,950 placed cells added or resized (0.45%, cap 3%; the stage counts 193
with 3 diodes), 0 router violations, all 1,427 clock nets held. Setup
+0.011 ns, hold +0.021, +0.067 and +0.138 ns at the fast, typical and slow
corners over 60 ps, worst transition 0.725 of 0.8 ns, power 54.06 mW,
clock pin slew 117.6 ps. The ECO stage read +0.042 ns of fast hold on its
own extraction, 21 ps above sign-off, so its 30 ps repair margin stands.
Every own check of the ECO revision passed: scan order, scan shift, hold
buffers (1.84%), share (0.46%), idle power (1.664 of 54.065 mW, 3.1%),
clock wires (all 1,427 clock nets equal) and clock tree (2.759 ns, skew
0.416 ns). Every bad case was rejected but one: the clock wire edit named a
Metal4 segment of clknet_0_pix_clk_gated_regs that rec6's and t7's final
databases have and rec7's does not, since the skew trim's steps rerouted
the net, so the check refused it for another reason. The edit now names a
segment that rec7's base and ECO share, and ``make eco-clock-wires-bad`` on
rec7's databases rejects it as intended. The whole ``make signoff`` took
115 minutes and exited with that failure.

Release run
-----------

``make release THREADS=12`` on a clean clone of 2719c19 (this record's
commit, whose stage inputs are bd8de86's), with an empty HOME and its build
folder linked to rec7's: no flow stage was redone, and sign-off ran under
its release bars. SIGNOFF PASS of signoff/pds.toml (31 passed) and
signoff/pds_eco.toml (32 passed); every own check passed and every bad case
was rejected, the clock wire edit among them; 21 minutes.

Pictures of rec7's final database: the layout (runs/route-18.png, written by
flow/stream.py) and the clock nets by layer (runs/clock-18.png,
``make clock-picture``).

.. image:: route-18.png
   :width: 640

.. image:: clock-18.png
   :width: 640

Not run or not checked: the hand-off models were not compared with release
1.1's (its build folder is not on this machine); metal and Activ density
(no fill in the block).
