Clock tree and the first routing attempt
========================================

``make cts`` on the placement baseline (RTL of commit a0c2aaa, HIDDEN 1),
then the route stage run by hand with the Makefile's command line.

Clock tree and hold (78 s, both corners loaded)::

    pix_clk  slow corner: 5064 registers, insertion 2.532 to 3.277 ns, skew 0.745 ns
    apb_clk  slow corner: 472 registers, insertion 1.488 to 1.530 ns, skew 0.042 ns
    slow setup WNS -0.130 ns TNS -8.721 ns, hold WNS 0.066 ns TNS 0.000 ns
    fast setup WNS 1.376 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns
    hold cells added: 618, 10104 um2

The tree builder put the gated tree's first buffers in the middle of their
sinks, so the root gate beside the pix_clk pin drove about a millimetre of
wire (0.84 ns, 1.09 ns of slew). The script now moves those buffers next to
the gate and removes 32 delay buffers from the ungated branch to keep it
balanced. That took insertion from 3.24 to 3.95 ns down to 2.53 to 3.28 ns,
still over the 3.0 ns limit, and skew 0.745 ns is over 0.6 ns. Dummy loads
are off because the builder could not place them (CTS-0118).

Global route (61 s) ended with an overflow of 4,865, 2,720 of it on Metal4
and 873 on Metal2::

    global route, slow setup WNS -0.931 ns TNS -54.286 ns, hold WNS -0.371 ns TNS -20.593 ns
    global route, fast setup WNS 1.328 ns TNS 0.000 ns, hold WNS -0.419 ns TNS -46.280 ns

About 3,800 of the overflow lies over the SRAMs, where Metal2 and Metal4 are
blocked, and 251 nets cause most of it: SRAM read data and capture register
outputs. The capture registers are therefore not all in the channel at their
own SRAM's pins, as the floorplan intends, and their nets cross the macros.
Detailed routing went from 25,437 to 2,496 violations in four iterations, but
1,697 Metal4 shorts stayed in every iteration, so the run was stopped. The
worst hold miss after global route is a scan path into a capture register
behind a clock-tree buffer that drives 0.255 pF.

Next: keep each SRAM's capture registers and input drivers in its own
channel (region or placement guidance at the pins), leave room for
north-south crossings between the columns, repair hold after global route,
and bring the pix_clk insertion under 3.0 ns. No routed database, GDS or
sign-off run exists yet; the fill and GDS stage has only been tried on the
clock-tree database.
