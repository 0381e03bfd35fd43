Post-route repair and whole sign-off run
========================================

``make final`` and then ``make signoff`` at commit f052271 (RTL of 293c4ba,
HIDDEN 1, 8 threads). The run carries the fixed outline, rows cut 2.4 um
from the SRAMs, the clock tree of attempt A in record 08, a 30% slew margin
at global route, and the new postroute stage. Sign-off ended with one
failure, a clock pin's slew at the typical corner, which record 10 mends.

Flow
----

========================  ==========  =====================================
stage                     time        result
========================  ==========  =====================================
placement                 464 s       WNS +0.039 ns (estimate), 55.0%
clock tree and hold       209 s       pix_clk 2.077 to 2.492 ns, skew 0.415
                                      (estimate), 393 hold cells
global route and repair   991 s       overflow 0; WNS -0.469 ns slow,
                                      hold +0.007 ns fast (estimates)
detailed route            2,379 s     0 violations, 0 antenna nets
post-route repair         3,211 s     563 cells changed, 1,255 nets
                                      rerouted, 0 violations
fill, extraction, GDS     90 s        WNS -0.129 ns slow, hold +0.014 ns
                                      fast (own extraction)
========================  ==========  =====================================

Repair after routing
--------------------

Record 08 traced run 07's slew misses to nets that global route estimated at
about 1 ns and extraction read at up to 1.7 ns. The postroute stage extracts
the routed database with the rules that sign-off uses, gives every SRAM
input read over 0.40 ns a buffer of its own beside the pin (46 here),
repairs slew and capacitance 45% under the limits and hold on those
parasitics, and reroutes the changed nets with every other cell locked. The
own extraction before and after it:

================================  ================  ===============
figure                            before the stage  after the stage
================================  ================  ===============
slew and capacitance misses       28                0
nets over 0.8 ns                  98                4
slow setup WNS                    -0.129 ns         -0.129 ns
slow hold WNS                     -0.124 ns         +0.155 ns
fast hold WNS                     -0.063 ns         +0.014 ns
hold endpoints under 20 ps        9                 1
instances without fill            40,841            41,276
================================  ================  ===============

The hold misses before the stage were SRAM data inputs
(``A_DIN[16]`` of two SRAMs, -0.124 ns at the slow corner), which the new
pin buffers and the hold repair closed.

Sign-off
--------

::

    SIGNOFF FAIL pds (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
    clocks slew/func/typ_1p20V_25C fail 163.81 ps (at most 150), u_linebuf.g_slot[0].g_bank[0].u_sram.read_q$_DFF_P_/CLK; 1 of 5536 pins over

================================  ==================  ==================
figure                            run 07              run 09
================================  ==================  ==================
setup (func, slow)                +0.031 ns           +0.201 ns
hold (fast)                       +0.016 ns           +0.053 ns
slew misses at the slow corner    192                 0
SRAM A_DIN at typical, worst      0.506 ns (3 over)   0.228 ns
DRC deck markers                  12 NW.b1            0
clock latency, mean (sign-off)    2.725 ns            2.426 ns
clock skew (sign-off)             0.678 ns            0.532 ns
port skew, pix_clk                0.203 ns            0.196 ns
clock pin slew at typical         passed              163.8 ps (1 pin)
IR drop                           0.11%               0.19%
power on the workload             62.75 mW            59.28 mW
placed cells                      42,219              41,264
================================  ==================  ==================

The failing pin is the far end of a tree buffer's net
(``clknet_7_106_0_pix_clk_gated_regs``, sg13g2_buf_8) that runs about
750 um west along the top channel to an SRAM's read register. Three tree
buffers give their sinks over 0.2 ns at the slow corner. The fix is the
clockslew stage of record 10.

Own checks on the same database: clock tree 2.371 to 2.931 ns at the slow
corner, skew 0.560 ns (pass, limits 3.0 and 0.6), utilization 52.6% at the
floorplan (pass), hold buffers 696 cells, 1.59% of cell area (pass), scan
shift through all eight chains and four-state reset (pass). The clock tree
check's bad case stopped without a verdict, because insert_buffer refuses
the routed database's dont_touch clock nets; the case now builds its chain
in the database and lifts dont_touch first, and fails for its reason.

Cells added after placement
---------------------------

``make cell-breakdown`` between the placement and final databases:

==============================  =====  ========
kind                            cells  area um2
==============================  =====  ========
clock tree                       1340     42863
hold buffers                      696     11345
timing and slew repair buffers    844     11229
antenna diodes                   1490      8110
other (SRAM input buffers)         46       668
added                            4416     74216
resized (area change)            1020     +4400
removed                             8        74
placement database              36868  1486269
final database                  41276  1564811
==============================  =====  ========

For the ECO the final stage counts 4 nets over 0.8 ns and 1 hold endpoint
under 20 ps at the fast corner, against a cap of 1,238 instances (3% of
41,276).

.. image:: route-09.png

.. image:: clock-09.png
