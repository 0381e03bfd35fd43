ECO revision for the extended-life grade
========================================

``make eco`` and then ``make signoff-eco`` at commit 8134c1e, on the routed
base database of runs record 10 (8 threads). The ECO revision passes its
sign-off configuration (``signoff/pds_eco.toml``, 60 ps hold uncertainty and
0.8 ns transition in both modes, the base frozen) and its own checks.

::

    SIGNOFF PASS pds_eco: 31 passed; not applicable: levels, faults, record

Stage
-----

The stage reads the base database with the base's own extraction, repairs
slew 25% under the 0.8 ns limit and hold at the 60 ps uncertainty with
30 ps of margin, with every base cell locked, then legalizes the new and
resized cells and reroutes the nets on them. Its own report (flow figures,
functional SDC of the ECO)::

                     slew       | slow corner                                   | fast corner
    parasitics       pins  nets | holds     WNS      TNS    hold     TNS | holds     WNS      TNS    hold     TNS
    base SPEF          14     4 |     0  -0.067   -0.112   0.161   0.000 |     3   1.642    0.000  -0.006  -0.016
    ECO SPEF            0     0 |     0  -0.067   -0.113   0.188   0.000 |     0   1.642    0.000   0.030   0.000

    added buffers and others   103
    added delay cells           12
    added diodes                11
    added                 126
    resized                69
    added and resized     195 of 1238 (0.47% of the base)
    resized and moved      40
    moved unchanged         0
    removed                 0
    rerouted nets         369
    router violations       0
    antenna nets            0

The stage took 2,166 s, most of it in three detailed routes (the repair and
two antenna rounds). Sign-off counts 184 changed cells against the cap of
1,238 (115 added and 69 resized; it leaves the 11 diodes out). The 40
resized cells that grew into a neighbour's site moved to the nearest legal
site and are listed with their reason in the stage's
``pds_eco_legalized.toml``, which the ECO configuration includes; frozen
placement then reads 0 changes.

The first try of this stage on this base stopped in ``repair_design`` with
RSZ-0074 (a net whose incremental global route missed a pin), so new nets
are now estimated from placement, as in the base's post-route stage.

Sign-off, base and ECO
----------------------

================================  ==================  ==================
figure                            base (record 10)    ECO
================================  ==================  ==================
hold uncertainty                  40 ps               60 ps
transition limit                  1.2 ns              0.8 ns
setup (func, slow)                +0.201 ns           +0.201 ns
hold (fast, both modes)           +0.064 ns           +0.058 ns
worst transition, slow            under 1.2 ns        0.697 ns
clock pin slew, typical           145.2 ps            135.9 ps
clock latency, mean (sign-off)    2.410 ns            2.407 ns
clock skew (sign-off)             0.540 ns            0.542 ns
IR drop                           0.19%               0.19%
power on the workload             59.32 mW            59.33 mW
placed cells (sign-off)           41,264              41,390
frozen clock tree, logic, pins,   -                   0 changes
pin order, outline, placement
================================  ==================  ==================

Own checks on the ECO database (``make eco-checks`` in this run), each with
its bad case rejected for its own reason:

- scan order: the eight chains hold the base's 5,530 flip-flops in the
  base's order;
- scan shift through every chain of the ECO netlist
  (7 x 723 + 469 flip-flops);
- hold buffers: 708 cells, 11,534 um2, 1.61% of cell area (limit 8%);
- changed share: 195 added and resized of 41,276 instances, 0.47% (cap
  1,238);
- idle power: 3.726 mW idle against 60.134 mW on the workload, 6.2%
  (limit 15%).

.. image:: route-11-eco.png
