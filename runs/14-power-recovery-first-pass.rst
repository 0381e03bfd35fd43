Release 1.1, first pass: views, flow constraints and the clock tree
===================================================================

This record covers the first pass at the power recovery of release 1.1 on
the RTL of 293c4ba (HIDDEN 1), the outline and pins of release 1.0. It
found why the flow read setup later than sign-off, took the paths out of
the flow that no sign-off mode times, and tried eleven clock trees on one
placement. One run (build folder p11b, commit de95644) went on to the
final stage. No sign-off run of release 1.1 was made, so no figure below is
a sign-off figure unless it says so.

Flow against sign-off
---------------------

On the worst path of release 1.0 (u_datapath.u_interp.weight[0][11] to
group_sum[0][15]) the flow's final stage read -0.067 ns and sign-off
+0.201 ns. We timed the 1.0 final database with sign-off's own slow SPEF
and SDC in one session, once with each cell Liberty::

    kit copy, libs.ref (revision 0.1.4)        9.509 ns arrival, -0.067 ns slack
    flow platform copy (revision 0.1.3)        9.231 ns arrival, +0.201 ns slack

Sign-off times with the flow platform's copy, so the whole 0.27 ns gap was
the Liberty revision, not the extraction. Placement, repair, every report,
the hand-off views and the idle power check now read the platform copy
(flow/config.tcl). Synthesis first read it too, and the netlist that it
mapped lost 0.5 ns on u_dolp at placement (WNS -0.791 ns after a 22-cell
rebuffer chain, against +0.039 ns in 1.0), so synthesis keeps the kit's copy
and gives the netlist of release 1.0 again, byte for byte.

The README's earlier note that the own extraction reads about 0.3 ns worse
than sign-off misstated the cause. With the same Liberty the flow and
sign-off read the same slack on the same database, so the setup margin of
the repair (0.05 ns) carries no correlation term. The slew margins (30% at
global route, 45% after routing) stay as derived in runs records 08 and 09
from the ratio of estimated to extracted slew.

Paths that no mode times
------------------------

In 1.0 the flow's worst path at the final stage was apb_presetn to
u_regs.prdata_q[1] through the scan_mode reset bypass, held to the
functional 7.518 ns bound. In the func mode scan_mode is 0 and the pin
reaches only the synchronizers, and the shift mode bounds it to 40 ns. The
flow constraints now keep the functional bound from the reset pins to the
two synchronizers and give the other paths from the pins the shift period.
The scan controls, which both modes hold constant, are bounded to one shift
period, since scan_en changes between the last shift edge and the capture
edge. A false path from them left the SCE pins unconstrained, which the
flow's setup check refuses. Shift paths into the SCD pins stay timed at the
pixel period, tighter than the shift mode's 40 ns, and their hold is
repaired at the fast corner as before.

At global route of run p11b the reset paths have 2.36 ns of slack and the
worst paths of every group are functional paths (top_setup.rpt)::

    max_delay/setup group asynchronous
    u_regs.cfg_weight[25]$_DFFE_PN0P_/RESET_B    9.359    6.998    2.361 (MET)
    max_delay/setup group pix_clk
    u_datapath.u_dolp.quotient[397]$_DFF_P_/D    9.588    9.790   -0.202 (VIOLATED)

Placement
---------

==========================  ==============  ===============  ===========
run                         WNS at place    cell area (um2)  repair
==========================  ==============  ===============  ===========
1.0 (record 10)             +0.039 ns       636,071          66 resized, 27 buffers
p11, platform Liberty in    -0.791 ns       644,005          302 resized, 282 buffers
synthesis too
p11b, kit Liberty in        +0.075 ns       629,152          10 resized
synthesis
==========================  ==============  ===============  ===========

Clock tree
----------

The power breakdown (runs record 13) puts 3.65 mW in 156 sg13g2_buf_16
delay cells and most of the tree's power in its leaves, many of them
sg13g2_buf_16 with four or five sinks. The tree stage (flow/cts.tcl) now
does two things after the builder:

- Leaves take the smallest of sg13g2_buf_2, _4, _8 and _16 that keeps the
  transition at their sinks under 0.10 ns at the slow corner on placement
  estimates. In 1.0 the estimate gave the leaves a median of 0.04 to
  0.05 ns. The kit's sg13g2_sdfrbpq_1 draws 10.7 fJ a clock edge at
  0.0186 ns and 11.0 fJ at 0.33 ns, so the flip-flops do not pay for the
  slower edge.
- After the chains are trimmed, each chain of delay buffers is measured
  and made again from sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd1_1 cells
  along its old path, ending on an sg13g2_buf_2, and then scaled once by
  the delay that its cells showed. A dlygate4sd3_1 gives about 0.6 ns for
  21 fJ an edge, where a buf_16 gives 0.11 ns for 78 fJ.

The free clock stays where 1.0 had it: the pin buffer beside the root gate
drives the ungated branch, ahead of every gate, and its delay is now a
chain of delay cells along the old chain's path instead of 15 buf_16. The
always-enabled clock gate suggested for the tap was not tried: it puts a
latch and a tie cell into a clock path that the synthesized netlist does
not have, and a buffer of the same delay does the same job.

Every tree below was built by a copy of flow/cts.tcl on the placement of
p11b (A on that of p11), at 4 or 8 threads. Insertion and skew are the
stage's own report at the slow corner on placement estimates. The clock
power is report_power's clock group on placement estimates at the typical
corner with default activity, an estimate used only to compare trees (the
same estimator gives 15.40 mW for the 1.0 tree, where sign-off gave
18.56 mW on the extracted workload).

====  ==============================================  ===============  ======  ==========
tree  change                                          pix_clk (ns)     skew    clock est.
====  ==============================================  ===============  ======  ==========
1.0   release 1.0 (record 10)                         2.077 to 2.492   0.415   15.40 mW
A     every level sized, bounds 0.12 and 0.20 ns       2.691 to 3.950   1.259   -
B     leaves and the level above, 0.10 ns              2.129 to 3.105   0.976   9.41 mW
C     no sizing, delay cells only                     2.115 to 2.716   0.535   13.69 mW
D     leaves, chains set to the latest free sink      2.066 to 3.293   1.227   9.64 mW
E     as D at 0.14 ns                                 2.145 to 3.284   1.139   -
F     leaves, chains set outermost first              1.896 to 2.882   0.986   -
G     as F at 0.13 ns                                 1.957 to 3.079   1.122   -
H     as F, every chain buffer sized                  1.860 to 2.875   1.015   -
I     as H without leaf sizing                        1.877 to 2.831   0.954   -
K     chains keep their delay, nested chains too      1.926 to 2.935   0.902   -
L     leaves at 0.10 ns, delay cells as C             2.066 to 2.716   0.604   10.38 mW
M     as L, chain buffers sized to their loads        1.920 to 2.695   0.775   -
====  ==============================================  ===============  ======  ==========

The maxima above 2.49 ns are SRAM clock pins or sinks behind chains that
came out slower than the buf_16 they replaced. Every attempt to set the
chains against the latest free sink (D to K) made the skew worse, because
a chain whose sinks are late for reasons of their own (a deeper tree below
a local gate, or a one-cell chain that now drives a long wire) cannot go
below one buffer, and the chain above it then takes the others early. L
leaves 42 nested buf_16 delay buffers in place, since a chain that drives
another chain is not rebuilt. L was taken to the final stage as run p11b.

Run p11b to the final stage
---------------------------

Run p11b used tree L and the flow of this commit at 8 threads, from
synthesis to the final stage, with the flow's own reports (slow corner for
setup, fast for hold; extracted from the routed stages on)::

    global route       setup -1.019 ns, hold -0.369 / -0.445 ns (slow / fast)
    after repair       setup -0.202 ns, hold +0.075 / +0.009 ns
    routed, extracted  setup +0.115 ns, hold -0.126 / -0.017 ns
    final              setup -0.410 ns, hold -0.044 / -0.037 ns
    detailed route     0 violations, 0 antenna nets (route, post-route, clock slew)
    clock slew stage   11 tree buffers made larger
    instances          40,231 without fill (41,276 in 1.0)

The own clock tree check on the final database and SPEF fails the targets
of release 1.1, and 1.0's skew limit too::

    FAIL clock_tree pix_clk insertion 2.924 ns, skew 0.721 ns, insertion over 2.8 ns and skew over 0.5 ns
    latest 1 2.924 ns u_linebuf.g_slot[0].g_bank[2].u_sram.u_mem/A_CLK
    earliest 1 2.203 ns u_datapath.framing[35]$_DFF_PN0_/CLK
    free branch of pix_clk: clkbuf_pix_clk_ungated (sg13g2_buf_16) on the port, 159 sinks, 17 delay cells

Every free sink (clk_en_q and both synchronizers) reaches its port through
no clock gate. The extracted tree reads 0.21 ns later at its latest sink and
0.14 ns later at its earliest than the tree stage did, and its skew grew
from 0.604 to 0.721 ns.

The final stage's worst setup path shows what the skew costs. It starts at
drain[0], a free flip-flop clocked at 2.728 ns through two delay cells and
a local gate, and ends at u_linebuf.sram_address[5] behind local gate
_45947_, clocked at 2.485 ns, so 0.24 ns of the miss is skew. The local
gate _45947_ itself misses setup on its GATE pin by 0.256 ns, so the
enable paths of the gates do not keep their slack in this tree.

Sign-off's power, timing, clock and electrical groups
-----------------------------------------------------

``signoff run signoff/pds.toml --only power,slack,clocks,electrical,goals``
on the final database of run p11b, with its own --out. It is a partial run,
not a sign-off, and its goals check could not judge the figures that only
other groups measure::

    figures: power_mw=52.772 period_ns=7.518 setup_slack_ns=-0.40992 hold_slack_ns=-0.044343
    PASS  power        4 of 4 items passed
    fail setup/func/slow_1p08V_125C: -0.40992 ns, drain[0]$_DFFE_PN0P_/Q to u_linebuf.sram_address[5]$_DFFE_PP_/D; 8 of 11836 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.044288 ns, u_linebuf.sram_address[14]$_DFFE_PP_/Q to ...u_sram.u_mem/A_ADDR[6]; 6 of 11422 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.018971 ns, u_linebuf.sram_enable[4]$_DFF_PN0_/Q to ...u_sram.u_mem/A_MEN; 4 of 11422 endpoints miss
    fail slew/func/typ_1p20V_25C: 189.96 ps (at most 150), u_linebuf.g_slot[0].g_bank[0].u_sram.read_q$_DFF_P_/CLK; 3 of 5536 pins over
    fail slew/func/slow_1p08V_125C: 29 pins over; worst _32823_/B1 2.159 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_linebuf.g_slot[2].g_bank[1].u_sram.dout_q[26]$_DFFE_PP_/Q 335.9 fF (at most 300)

=====================================  ===========  =====================
figure (sign-off)                      release 1.0  run p11b (partial)
=====================================  ===========  =====================
power on the workload, typical         59.32 mW     52.77 mW
clock network power                    18.56 mW     12.43 mW
sequential power                       28.61 mW     28.49 mW
combinational power                    11.23 mW     10.94 mW
setup, func, slow                      +0.201 ns    -0.410 ns
hold, fast                             +0.064 ns    -0.019 ns
clock pin slew, typical                145.2 ps     190.0 ps
clock skew (sign-off's figure)         0.540 ns     0.682 ns
pins over the 1.2 ns slew limit        0            29 (slow)
=====================================  ===========  =====================

Both power targets of release 1.1 are met on this database, and the
flow's setup and hold figures at the final stage equal sign-off's to the
picosecond (-0.410 and -0.044 ns at the slow corner), so the correlation
target holds on the same endpoint. What the tree gained in power it lost
in skew and in three clock pins over the slew limit, and the run is not a
candidate for release: setup, hold, clock pin slew, 29 signal pins over the
transition limit and two capacitance violations remain. The slew and
capacitance faults are on nets that the post-route repair left, which in
1.0 had none. We did not find their cause in this pass.

Next steps
----------

- Balance the rebuilt delay chains with the skew of tree C or better, and
  rebuild the nested chains too.
- Size the leaves that drive SRAM capture registers from the extracted
  transition, or keep them at their old size, to hold the clock pin slew.
- Read the 29 slew misses and the two capacitance misses after post-route
  repair.
- Run the ECO on the new base, then ``make signoff`` from an empty build
  folder and ``make release`` on one commit.

Not done or not checked
-----------------------

- No whole sign-off run of release 1.1. Power, timing, clock and
  electrical figures come from the partial run above; lock, function,
  logic, layout, decks and the ECO configuration were not run.
- The ECO stage (commit 71a813b) was started on the final database of run
  p11b and stopped before it ended. It held 1,330 clock nets, its repair
  estimate read setup +0.271 ns and hold +0.031 ns at the fast corner, and
  detailed routing still had 88 violations at the second optimization
  iteration of a later route when it was stopped. No own check but the
  clock tree check ran on run p11b.
- The insertion and skew targets of release 1.1 (2.8 ns, 0.5 ns) were not
  met by any tree above; the delay chains still need balancing that keeps
  the skew of tree C.
