Power breakdown of release 1.0
==============================

We split sign-off's power of the release 1.0 base by kind of cell, by unit,
by clock branch and by the stage that added each cell. The database is the
final database of runs record 12 (SHA-256 beginning 4f5a5f9a9a76311f) with
its stage databases, read at commit b1d8d7a with the new
``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py``. The power
is sign-off's per-instance power from the release run of record 12 (signoff
1.6d, ``signoff/pds.toml``, typical corner, functional mode, the workload),
59.32 mW in total. The target ran on a scratch build folder whose stage
folders link to the release build::

    make power-breakdown BUILD=/var/cache/pds-exp/breakdown/build SIGNOFF_DIR=/var/cache/pds-1.0/signoff/pds
    power_breakdown: 123281 instances, 59.315 mW, clock network 18.559 mW, flip-flop clock pins 21.091 mW

It took 26 s. Every figure below comes from this run.

Where the power goes
--------------------

=================================  ======  ========  =====
kind                               cells   mW        share
=================================  ======  ========  =====
flip-flops                         5,536   28.61     48.2%
clock leaf buffers (clkbuf_leaf)   539     7.78      13.1%
other clock tree buffers           645     6.84      11.5%
logic                              20,453  6.24      10.5%
other buffers and inverters        10,258  4.63      7.8%
clock delay cells                  156     3.65      6.2%
SRAMs                              12      0.92      1.5%
hold delay cells                   688     0.36      0.6%
clock gates                        64      0.16      0.3%
repair buffers on the gated trunk  3       0.13      0.2%
total                              38,354  59.32
=================================  ======  ========  =====

Tie cells, antenna diodes and fill draw nothing and are not counted. The
table matches sign-off's own split, which we recomputed from its clock and
register lists (clock 18.56, sequential 28.61, combinational 11.23 and macro
0.92 mW). Its clock group is exactly the 1,407 cells that we trace from the
two clock ports below.

Tree cells are counted by name. The leaves include the one leaf that the
clock slew stage made a sg13g2_buf_16, and the other tree buffers are 363
sg13g2_buf_16 and 282 sg13g2_buf_8 (the four clkfan cells among them). The
three sg13g2_buf_16 that repair_design placed between the root gate and the
gated tree (wire24525 to wire24527) carry the clock and are counted apart.

The flip-flops and the clock network together draw 47.2 mW, 80% of the block.

By unit
-------

Synthesis flattens the design, so only registers, SRAMs, synchronizers and
clock gates keep a hierarchical name. The other 23,465 synthesized cells
(named ``_N_``) and the repair and hold buffers are given to the unit that
most of their loads belong to, traced back from the registers. The clock
network is left out of this table.

=======================  ==========  =======  =======  =========  ========
unit                     flip-flops  flip-    logic    repair     total
                                     flops    (mW)     and hold   (mW)
                                     (mW)              (mW)
=======================  ==========  =======  =======  =========  ========
u_datapath.u_dolp        1,048       7.61     1.98     0.69       10.28
u_datapath.u_interp      476         4.15     3.12     2.01       9.28
u_linebuf (12 SRAMs)     1,712       6.28     0.50     1.30       9.00
u_datapath (own)         988         7.15     0.00     0.01       7.16
u_datapath.u_cordic      198         1.60     0.91     0.09       2.60
u_datapath.u_reconcile   102         0.80     0.39     0.07       1.25
top level                79          0.48     0.00     0.07       0.55
u_regs                   907         0.34     0.00     0.05       0.39
u_datapath.u_stokes      26          0.22     0.03     0.00       0.25
clock network                                                     18.56
=======================  ==========  =======  =======  =========  ========

The u_linebuf total holds the SRAMs' 0.92 mW. u_datapath.u_interp carries
the most repair buffering (1,360 buffers, 2.01 mW).

Clock network
-------------

The pixel clock pin feeds the root gate u_pix_root_gate.u_cell and the pin
buffer clkbuf_pix_clk_ungated. We split the tree below them into branches.
The SRAM branch is the part of the gated tree whose only sinks are SRAM
clock pins. Local gates are the 62 synthesized clock gates, and apb_clk
includes the tree of the storage gate u_regs.u_apb_storage_gate.

==================================  =====  =====  ===========  ==========  ==============  ===========
branch                              cells  mW     delay cells  flip-flops  clock pins of   tree per
                                                  (mW)                     flip-flops      flip-flop
                                                                           (mW, estimate)  (uW)
==================================  =====  =====  ===========  ==========  ==============  ===========
pix_clk ungated, local gates incl.  144    2.91   62 (1.50)    159         0.64            18.3
pix_clk gated, root gate to leaves  691    12.22  26 (0.81)    3,159       18.01           3.9
pix_clk gated, behind local gates   360    1.93   0            1,746       2.35            1.1
pix_clk gated, SRAM clock pins      51     1.19   51 (1.19)    0           -               -
apb_clk                             161    0.31   17 (0.15)    472         0.10            0.65
total                               1,407  18.56  156 (3.65)   5,536       21.09
==================================  =====  =====  ===========  ==========  ==============  ===========

The gated branch costs most. Its 448 leaves drive 3,159 flip-flops (mean
fanout 7.1, at most 8) for 7.25 mW, and its 186 level buffers draw 3.91 mW.
The tree is 11 levels deep from the port, and the 115 buffers of level 10
and the 435 clkbuf_leaf cells of level 11 draw 9.16 mW, half of the clock
network. The root gate (0.007 mW), the three trunk repeaters (0.13 mW) and
the pin buffer (0.06 mW) cost little.

Delay cells draw 3.65 mW, 20% of the clock network and 6.2% of the block.
They are spread unevenly:

=========================================  ======  =====  ====================
chain                                      links   mW     ahead of
=========================================  ======  =====  ====================
delaybuf_224 to delaybuf_238 (pix_clk)     15      0.350  70 ungated
                                                          flip-flops
delaybuf_187 to delaybuf_199 (pix_clk)     13      0.306  10 ungated
                                                          flip-flops
delaybuf_149 to delaybuf_161 (pix_clk)     13      0.303  34 ungated
                                                          flip-flops
delaybuf_110 to delaybuf_120 (pix_clk)     11      0.309  45 ungated
                                                          flip-flops
seven chains on the SRAM branch (pix_clk)  6 to 8  1.193  12 SRAM clock pins
delaybuf_9 to delaybuf_16 (apb_clk)        8       0.072  42 flip-flops
=========================================  ======  =====  ====================

The 159 ungated flip-flops are 2.9% of the registers but cost 2.91 mW, 16%
of the clock network, and half of that is delay. The 15 sg13g2_buf_16 of
delaybuf_224 to delaybuf_238 sit in series right behind the pin buffer,
ahead of clkbuf_regs_0_pix_clk and 70 of the ungated flip-flops. In
sign-off's functional setup report at the slow corner they span 1.689 ns
(0.170 ns at the pin buffer output to 1.859 ns at delaybuf_238). They draw
0.350 mW, about as much as the estimated clock-pin power of the 70
flip-flops they feed (about 0.40 mW), so they double the cost of clocking
those registers. The three other long chains of the ungated branch sit
under clkbuf_0_pix_clk and add 0.92 mW for 89 flip-flops. The tree stage
removed 100 links over three rounds, but it shortens a chain only where its
sinks come out later than the latest sink that no chain delays, so these
chains remain.

The 12 SRAM clock pins sit behind seven chains of 6 to 8 links, 51 cells
that draw 1.19 mW, more than the SRAMs themselves (0.92 mW). The storage
gate's tree on apb_clk (121 cells behind the gate, 407 flip-flops) has no
clock activity in the workload and draws nothing.

Flip-flop clock pins
--------------------

Sign-off gives one figure per instance, so the flip-flops' clock-pin power
is estimated. We take the flip-flops whose D, SCD and Q toggle at most once
per 10,000 clock transitions, whose internal power comes from clock edges
alone. Their energy per clock transition is then applied to every
flip-flop of the same master at its own clock activity.

================  ===============  ==============================
master            idle flip-flops  fJ per clock transition
================  ===============  ==============================
sg13g2_sdfrbpq_1  211              21.58 (17.66 to 21.95)
sg13g2_sdfrbpq_2  4                21.57
sg13g2_dfrbpq_1   4                29.20
================  ===============  ==============================

This gives 21.09 mW, 74% of the flip-flops' 28.61 mW (79% of their 26.55 mW
of internal power) and 36% of the block. The clock network and the clock
pins together draw 39.65 mW, 67% of the block. The capacitance of the clock
pins is charged to the leaves' switching power and is not part of this
estimate.

Flip-flop internal power rises with the transition at the clock pin. The
kit's typical Liberty gives sg13g2_sdfrbpq_1 a clock-pin energy per rising
edge of 10.46 fJ at 0.10 to 0.17 ns, 10.71 fJ at 0.33 ns, 11.63 fJ at 0.64 ns and
13.86 fJ at 1.26 ns (D, SCE and Q low, reset released). The worst clock pin
of the release sees 145.2 ps at typical, on the flat part of the table.
Scaled by the table, clock pins at 0.64 ns would add about 11% to the
estimate (about 2.4 mW). Any saving in tree buffers must keep the leaf
transitions on that flat part.

Cells added by stage
--------------------

Each stage database is compared with the one before it, and the scan stage
with the synthesized netlist.

=========  ======  =======  =======  ======================================  ===========
stage      added   removed  resized  main additions                          added cells
                                                                             in final (mW)
=========  ======  =======  =======  ======================================  ===========
scan       0       0        5,530    flip-flops to scan flip-flops           -
place      7,791   10       444      6,035 place buffers, 1,432 tie cells    3.62
cts        1,788   1        103      1,184 tree buffers, 156 delay cells,    18.58
                                     393 hold cells
grt        2,177   13       765      1,419 antenna diodes, 500 repair        0.37
                                     buffers, 258 hold cells
route      22      0        0        antenna diodes                          0.00
postroute  435     0        177      295 repair buffers, 46 SRAM input       0.13
                                     buffers, 45 hold cells
clockslew  0       0        3        three tree buffers to sg13g2_buf_16     -
final      82,005  0        0        fill                                    0.00
=========  ======  =======  =======  ======================================  ===========

The floorplan and grid stages change no cell. The synthesized cells draw
36.62 mW, and the tree stage alone adds 31% of the block's power.

What was not measured
---------------------

- The clock-pin power of the flip-flops is an estimate. No per-pin power was
  reported, and differences in slew, state and load between flip-flops count
  only through the spread of the idle ones.
- Sign-off's energy per clock transition of an idle sg13g2_sdfrbpq_1
  (21.6 fJ) is about twice the Liberty's clock-pin energy per edge
  (about 10.5 fJ). We did not trace why.
- Wire and pin capacitance are not separated. Net switching power is
  charged to the driving cell.
- Only the typical corner and the workload were read. Glitch power is left
  out by sign-off, since its activity comes from a simulation without cell
  delays.
- The unit split of unnamed logic and repair buffers follows their loads and
  is approximate where logic feeds more than one unit.
- No change to the tree was tried. The power of a chain bounds what removing
  it could save, and its timing effect was not evaluated.
- The ECO revision was not broken down.
