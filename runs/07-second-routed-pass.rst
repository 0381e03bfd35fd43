Second routed pass and whole sign-off run
=========================================

``make final`` at commit 3473730 (RTL of 293c4ba, HIDDEN 1, 8 threads), then
``signoff run signoff/pds.toml --record``. The run carries every fix of
record 06: wire values correlated with sign-off's extraction, repair_design
on global-route parasitics, antenna repair after detailed routing, rows cut
1 um short of the SRAMs, the packed weight staging array and the listed
unread inputs.

Flow
----

========================  ==========  =====================================
stage                     time        result
========================  ==========  =====================================
placement                 707 s       WNS +0.075 ns (estimate), 55.5%
clock tree and hold       382 s       pix_clk 2.662 to 3.145 ns, skew 0.483
global route and repair   893 s       overflow 0; WNS -1.000 ns slow,
                                      hold -0.119 ns fast (estimates)
detailed route            2,173 s     0 violations, 0 antenna nets
fill, extraction, GDS     84 s        WNS -0.218 ns slow, hold -0.041 ns
                                      fast (own extraction)
========================  ==========  =====================================

Global route showed a whole nanosecond more setup miss than extraction
found, so detailed routing was started with timing short by about 1 ns at
global route. The worst path at the final stage runs through the DoLP
unit's square root::

    Startpoint: u_datapath.u_dolp.root[6]$_DFF_P_
    Endpoint: u_datapath.u_dolp.out_dolp[3]$_SDFF_PP1_
                                        -0.218   slack (VIOLATED)

For the ECO, the final stage counts 302 nets over 0.8 ns of transition and
13 hold endpoints under 20 ps of margin at the fast corner, against a cap of
1,266 instances (3% of 42,231). Utilization is 59.2% by the own check, so
the rows keep room for it.

.. image:: route-07.png
   :width: 600
   :alt: routed layout of run 07

Sign-off
--------

SIGNOFF FAIL, with every miss listed: 23 checks passed, and the failures
of rtl, antenna, lvs, slack and record were only their pending rows, left
from run 06, which nothing failed under any more. Those rows are removed, so
the open items are DRC and electrical.

==========  ===========================================================
figure      value
==========  ===========================================================
setup       +0.031 ns (func, slow), DoLP root[12] to out_dolp[3]
hold        +0.016 ns (func and shift, fast), cfg_width to last_column
pix_clk     mean arrival 2.725 ns, skew 0.678 ns (sign-off's reading),
            port skew 0.203 ns
electrical  192 pins over 1.2 ns slew at the slow corner (worst 1.682);
            three SRAM A_DIN pins over 0.476 ns at typical (worst 0.506)
drc         12 NW.b1 markers at SRAM corners, rows end 1 um short and the
            rule wants 1.8 um of P-well between N-wells
lvs         passed
antenna     passed
power       62.75 mW on the workload (typical), IR drop 0.11%
size        29,075 cells in synthesis, 42,219 placed, 59.2% utilization
wire        3,147,913 um, 0 router violations
==========  ===========================================================

The figures are in runs/signoff.csv, written by this run.

Own checks
----------

All were run by their make targets on the final database, netlist and
SPEF of this run; each bad case was rejected for its intended reason.

================  ======  ===================================================
check             result  figure
================  ======  ===================================================
clock_tree        FAIL    pix_clk insertion 2.558 to 3.385 ns, skew 0.827 ns;
                          latest sinks are SRAM A_CLK pins in bank 0
utilization       PASS    59.2% (band 45% to 60%, target 53%)
hold_buffers      PASS    1,412 cells, 23,079 um2, 3.13% (limit 8%)
scan_shift        PASS    8 chains, 7 x 723 + 469 flip-flops, 266 s
reset_fourstate   PASS    7 control outputs known from reset, elaborated RTL
                          and final netlist
idle_power        PASS    3.710 mW idle over 63.639 mW workload, 5.8%
================  ======  ===================================================

The clock tree stage estimated 3.145 ns of insertion; extraction adds about
0.24 ns, most of it on the long nets to the SRAM clock pins, which the tree
builder treats as ordinary sinks. Skew against the earliest sink (a
configuration register, 2.558 ns) is 0.827 ns. Not tried yet: a tree with
the SRAM clock pins on their own branch, and a root gate at the middle of
the west edge.
