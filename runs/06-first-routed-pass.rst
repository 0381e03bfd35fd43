First routed pass and whole sign-off run
========================================

``make final`` at commit f6dcb97 (RTL of 703576b, HIDDEN 1, 8 threads), then
``signoff run signoff/pds.toml`` on its database and GDS. The run took the
flow to a routed database and GDS for the first time, and the sign-off run
measured every check in both modes (func and shift) at the slow, typical and
fast corners.

Routability
-----------

The overflow of run 05 came from the bank mux. Global placement put it in the
middle pin channel, since its inputs come from all three, and the SRAMs leave
no vertical track (Metal2 and Metal4 are obstruction, Metal3 too), so the read
words of channels 0 and 2 had to cross them. A first attempt that held only
the capture registers at their pins made it worse (8,154, all but 1,800 of it
vertical over the SRAMs). Closing the channels to global placement moved the
mux east of the array, where the words meet in open rows::

    Layer    Resource  Demand  Usage   Overflow
    Metal2   165881    68930   41.55%  0
    Metal3   290674    120752  41.54%  0
    Metal4   413105    56809   13.75%  0
    Metal5   474253    101632  21.43%  0

The Metal5 straps over the SRAMs were also spread from 10 to 30 um, since at
10 um the pairs took 40% of the only horizontal layer there. Detailed routing
then finished with no violation in 21 minutes.

.. image:: route-06.png
   :width: 600
   :alt: routed layout, read words in yellow Metal5 bundles along the channels

Clock tree
----------

The tree builder hung the root gate three buffers below the pin and then
delayed the ungated branch by up to 2.7 ns to match. The gate is now driven
from the pin net, and the ungated delay chains are trimmed by the measured
difference of mean latencies. Sign-off read pix_clk's mean arrival at
2.534 ns and a skew of 0.770 ns at the slow corner; clock-pin slew and port
registers passed.

Sign-off
--------

SIGNOFF FAIL. Passed: lock, design, size, bench, coverage, mutants, gatesim,
equiv, crossings, placement, macros, grid, routing (0 router violations),
power (57.76 mW on the workload), IR drop (0.18%), parasitics, corners,
clocks, constrained, exceptions and sdc. The pending rows of those checks
were removed. Misses:

==========  =================================================================
check       figure and cause
==========  =================================================================
slack       setup -3.033 ns at the slow corner, 103 endpoints, on the bank
            mux east of the array; hold +0.043 ns (fast)
electrical  1,962 slew and 18 capacitance misses at the slow corner, one
            clock buffer driving 32 sinks
antenna     12 nets over the ratio of 200 (worst 270) after detailed routing
drc         171,925 markers, mostly Metal1 spacing (M1.b, M1.e) where the
            rails crossed the SRAMs, and well and implant rules (NW.d, pSD.c)
            where cells abutted them
lvs         285,564 faults where the Metal1 rails touched the SRAMs' Metal1
rtl         119 registers differ from the RTL: flat and hierarchical
            elaboration named the unpacked weight_stage array apart
structure   11 unread inputs without a listed reason
==========  =================================================================

The slack miss came from the wire estimates. The flow estimated wires with
the kit's LEF values, which give about half the capacitance that extraction
with IHP_rcx_patterns.rules finds, so global route showed -0.03 ns after
repair. The worst path is a nand4_1 driving 0.21 pF with a slew of 3.7 ns::

    3   0.184   0.947   0.883   5.453 v place6896/X (sg13g2_buf_1)
    1   0.210   3.717   3.043   9.234 v _34537_/Y (sg13g2_nand4_1)
    1   0.099   1.371   1.386  11.404 v _34541_/Y (sg13g2_nand3_1)
                                 9.088   data required time
                                -2.343   slack (VIOLATED)   (flow's own extraction)

Fixes, in commit 293c4ba and after:

- wire values correlated with the sign-off extraction, with its 12% factor
  for max and min RC, in every stage, and the same extraction in the final
  stage (the kit's librelane rules had given -19 ns);
- repair_design on global-route parasitics before repair_timing;
- leaf buffers for a clock net past the fanout limit;
- antenna repair with a 30% margin at global route, and repair rounds after
  detailed routing;
- rows cut 1 um short of the SRAMs;
- weight_stage as a packed array, and the unread inputs listed with reasons.

Not done in this run: the own scripts on the final netlist (they ran on the
clock tree stage), and no congestion picture, since global route left no
overflow to plot.
