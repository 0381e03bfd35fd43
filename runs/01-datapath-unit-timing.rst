Datapath unit timing at the slow corner
=======================================

The first datapath RTL (commit 6570045) was synthesized alone with Yosys
(``abc -D 7518``) on the slow Liberty and timed in OpenSTA at 7.518 ns with
ideal clocks and no wire load.

======= ======== ========== ===================
HIDDEN  cells    flip-flops worst reg-to-reg
======= ======== ========== ===================
1       19,335   2,506      9.02 ns (-1.71)
2       24,887   2,665      8.76 ns (-1.45)
3       30,718   2,821      9.19 ns (-1.87)
======= ======== ========== ===================

The worst stages were the reciprocal divider at two restoring steps a stage
(8.8 ns), the square of the magnitude with the subtraction of the variance
(8.3 ns), the square-root stages (7.4 to 8.1 ns) and the variance (7.7 ns).
One 15 to 17 bit carry chain with its select costs 3.5 to 4.5 ns here, and
OpenROAD's ``repair_design`` and ``repair_timing`` on the same netlist (still
ideal clocks) only reached -0.40 ns::

    wns max -1.65      (unbuffered)
    wns max -0.76      (after repair_design -pre_placement)
    wns max -0.40      (after repair_timing -setup)

Fix. The plan's latency had four spare cycles (D = 22 of 26), so results now
leave 28 cycles after pixel (r+2, c) instead of 26, which is exactly the limit
of two lines plus 28 cycles. The DoLP unit took the two new datapath cycles:
the square has its own stage, squares sum only the upper triangle of partial
products, and the divider and the square root mask each step's remainder to
the bits taken so far, with one full-width step a stage near the end. The
arithmetic did not change, and the unit bench stayed bit-exact at HIDDEN 1, 2
and 3 (60,138 results each), with an exhaustive check of R for every T.

Judged with the flow's own synthesis recipe and OpenROAD repair (ideal clocks,
derates and uncertainty in), the worst slack at HIDDEN 2 went from +1.42 ns to
+1.78 ns, and cells from 29,640 to 27,408. The first figures above came from a
delay-mapped netlist without repair, which overstated the miss; the flow's
area-mapped netlist was already faster.
