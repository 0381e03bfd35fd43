Clock slew stage and whole sign-off run
=======================================

``make final`` and then ``make signoff`` at commit 8134c1e (RTL of 293c4ba,
HIDDEN 1, 8 threads). The stages up to postroute are those of record 09,
unchanged, and the new clockslew stage sits between postroute and fill.
The base revision passes sign-off and every own check.

::

    SIGNOFF PASS pds: 30 passed; not applicable: frozen, levels, faults, record

Clock slew
----------

Record 09 failed on one clock pin, 163.8 ps against 150 ps at the typical
corner, at the far end of a tree buffer's 750 um wire. The clockslew stage
extracts the repaired database and swaps every tree buffer whose sinks see
over 0.2 ns at the slow corner for sg13g2_buf_16, then reroutes their nets
with every other cell locked::

    clknet_7_106_0_pix_clk_gated_regs: 0.232 ns at the slow corner, clkbuf_7_106_0_pix_clk_gated_regs becomes sg13g2_buf_16
    clknet_1_1_0_pix_clk_gated: 0.251 ns at the slow corner, clkbuf_1_1_0_pix_clk_gated becomes sg13g2_buf_16
    clknet_leaf_0_pix_clk_gated: 0.231 ns at the slow corner, clkbuf_leaf_0_pix_clk_gated becomes sg13g2_buf_16
    clock buffers swapped for sg13g2_buf_16: 3
    rerouted nets: 6
    detailed route violations: 0

The stage took 437 s. The worst clock pin at the typical corner is now
145.2 ps, on another SRAM read register (limit 150 ps). The margin is small,
and the stage's threshold of 0.2 ns at the slow corner is the setting to
lower if a later layout moves it.

Sign-off and own checks
-----------------------

================================  ==================  ==================
figure                            run 07              run 10
================================  ==================  ==================
setup (func, slow)                +0.031 ns           +0.201 ns
hold (func and shift, fast)       +0.016 ns           +0.064 ns
slew misses, slow corner          192                 0
SRAM A_DIN slew at typical        0.506 ns (3 over)   0.228 ns
clock pin slew at typical         passed              145.2 ps
DRC deck markers                  12 NW.b1            0
LVS, antennas, routing            pass                pass
clock latency, mean (sign-off)    2.725 ns            2.410 ns
clock skew (sign-off)             0.678 ns            0.540 ns
port skew, pix_clk, slow          0.203 ns            0.161 ns
IR drop                           0.11%               0.19%
power on the workload (typical)   62.75 mW            59.32 mW
synthesized cells                 29,075              29,075
placed cells (sign-off)           42,219              41,264
die                               2,083.20 x          2,098.56 x
                                  1,311.66 um         1,311.66 um
================================  ==================  ==================

The own checks on the same database, each with its bad case rejected for
its own reason:

- clock tree: pix_clk 2.370 to 2.931 ns at the slow corner, mean 2.562 ns,
  skew 0.561 ns (limits 3.0 and 0.6 ns). By branch: SRAM clock pins 2.504 to
  2.821 ns, gated flip-flops 2.370 to 2.756 ns, ungated flip-flops 2.641 to
  2.931 ns. The latest sinks are the ungated branch's, behind 13 delay
  buffers. The worst clock-net transition is 0.227 ns at the slow corner, so
  every clock net is within the ECO's 0.8 ns.
- utilization: 52.6% at the floorplan (53% within a point). The final
  placement fills 57.9% of the core.
- hold buffers: 696 cells, 11,345 um2, 1.59% of cell area (limit 8%).
- scan shift through all eight chains (7 x 723 + 469 flip-flops) on the
  final netlist, and the four-state reset simulation.
- idle power: 3.724 mW idle against 60.117 mW on the workload, 6.2% of
  the standard cells' power at the typical corner (limit 15%).

The figures were recorded to runs/signoff.csv by ``--record`` in this run.
The timing summary of the base revision (runs/timing-base.rst) is written
from this run by ``make timing-summary-base``.

What the run does not show
--------------------------

- The base was built by ``make final`` on a build folder whose stages up to
  postroute came from record 09 at the same flow, not from an empty folder.
  The stages are redone on content at a fixed thread count and repeat
  exactly, as the scan, floorplan and grid stages were seen to do bit for
  bit at 4 and 8 threads in this session.
- The clock tree meets its limits with 0.07 ns of insertion margin and
  0.04 ns of skew margin at the slow corner, and the clock pin slew with
  4.8 ps at the typical corner. A layout change can take either away.

.. image:: route-10.png
