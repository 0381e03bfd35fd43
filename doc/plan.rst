Anjouan-PDS design plan
=======================

Anjouan-PDS is the polarization demosaic and Stokes engine of a machine-vision
camera processor. It is hardened flat on IHP SG13G2 as one level, ``pds``, with
top module ``pds_top``. Since there is one level, there is no timing across
levels and no flat timing script; sign-off times the block alone. It takes one 12-bit pixel of a color-polarization mosaic
per pixel clock and emits, for every pixel, the four angle intensities of its
color, the degree of linear polarization (DoLP) and the angle of linear
polarization (AoLP). The port and register behaviour is given in the interface
specification. This note gives the arithmetic, the pipeline, the clocks, the
floorplan and the budgets derived from them.

Mosaic and phases
-----------------

Every 2x2 quad of the sensor carries one color and all four polarizer angles.
The quads form a Bayer pattern of colors, which the arithmetic below does not
need to know. A pixel's phase is (row parity, column parity), and the phase
gives its polarizer angle:

======== ============ =====
row odd  column odd   angle
======== ============ =====
0        0            90
0        1            45
1        0            135
1        1            0
======== ============ =====

For a pixel at (r, c) we use the step signs ``sr = +1`` for an even row and
``-1`` for an odd one, and ``sc`` likewise for the column. A step of ``sr``
(``sc``) always points to the other row (column) of the pixel's own quad.

Window and mirroring
--------------------

The line buffer gives each pixel a 5x5 window of rows r-2 to r+2 and columns
c-2 to c+2. Samples outside the frame are mirrored about the edge pixel: row -k
reads row k, row H-1+k reads row H-1-k, and columns likewise with W. Mirroring
keeps each sample's angle phase. A mirrored sample at an odd offset takes the
color of the edge quad, which we accept at the border.

Interpolation network
---------------------

Nine samples are taken from the window, oriented by the phase so that one set
of weights serves every position of a phase. With offsets ``o = (-2, 0, +1)``,
sample k = 3i + j (i, j from 0 to 2) is the pixel at
``(r + o[i]*sr, c + o[j]*sc)``. Sample 4 is the pixel itself. Samples 5, 7 and
8 are the other three pixels of its quad: the horizontal, vertical and diagonal
partners.

Each phase p has its own weights ``w[p][h][k]`` and ``v[p][a][h]`` (6-bit two's
complement) and biases ``bias[p][h]`` (12-bit two's complement), for hidden
channels h from 0 to HIDDEN-1 and residuals a from 0 to 2. All shifts below are
arithmetic (floor), and ``clamp(x)`` limits x to 0..4095.

- Hidden channel: ``acc[h] = bias[h]*16 + sum over k of w[h][k]*s[k]``, then
  ``act[h] = min(max(acc[h], 0) >> 4, 4095)`` (ReLU, 12-bit activation).
- Residual: ``res[a] = (sum over h of v[a][h]*act[h]) >> 4``.
- Estimates: ``est[a] = clamp(s[q[a]] + res[a])`` with partners
  ``q = (5, 7, 8)``. The pixel's own angle is ``s[4]`` unchanged.

The pixel's own angle and the three estimates are then placed as I0, I45, I90
and I135 by the angles of the pixel and its partners. With all weights and
biases zero (the reset state), every angle is the quad's own sample.

Weight n of a phase (0 to 12*HIDDEN-1) is ``w[h][k]`` for n = 9h + k below
9*HIDDEN, and ``v[a][h]`` for n = 9*HIDDEN + a*HIDDEN + h above.

Angle reconciliation and Stokes
-------------------------------

The four angles from the network (I0, I45, I90, I135, each 0..4095) give the
residual ``e = (I0 + I90) - (I45 + I135)``. The reconciled angles are held
signed, in quarter units, so that the identity holds exactly inside:

- ``J0 = 4*I0 - e``, ``J90 = 4*I90 - e``, ``J45 = 4*I45 + e``, ``J135 = 4*I135 + e``

With RECON_EN set, the emitted angles are ``clamp((J + 2) >> 2)``, which is
rounding half up. With RECON_EN clear they are the network's angles. At the
outputs the identity therefore holds only to that rounding and clamping.

Reconciliation leaves the Stokes terms unchanged, so they are taken from the
network's angles, whatever RECON_EN says:

- ``S1 = I0 - I90`` and ``S2 = I45 - I135`` (-4095..4095)
- ``T = I0 + I45 + I90 + I135`` (0..16380), twice S0

CORDIC
------

A vectoring CORDIC of 12 iterations gives magnitude and angle of (S1, S2).
Angles are 16-bit binary fractions of a full turn, wrapping modulo 2^16.

- Start: ``x = 4*S1, y = 4*S2, z = 0``. When S1 < 0: ``x = -4*S1, y = -4*S2,
  z = 32768``.
- Iteration i = 0..11: when ``y >= 0``: ``x, y, z = x + (y >> i), y - (x >> i),
  z + A[i]``, else ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``. Both new
  values use the old x and y.
- ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``
  (atan(2^-i) in units of 2^-16 turn, rounded).
- Magnitude ``m = x >> 2`` (0..9538). It carries the gain
  K = 1.64676 of the 12 iterations.
- ``AoLP = ((z + 128) >> 8) mod 256``. A full turn of (S1, S2) is half a turn of
  the polarization angle, so the code is AoLP in units of 180/256 degrees.

Floor shifts of a negative y never reach zero, so small vectors keep a residue:
(S1, S2) = (0, 0) gives AoLP code 71, and ``|S|`` = 1 gives m = 4, except (S1, S2)
= (0, 1), which gives m = 1. The reference model's comparison with floating
point found AoLP within 1.1 codes for ``|S|`` of 32 and more, and up to 7 codes
below.

Noise-aware DoLP
----------------

The variance of the magnitude is modelled from shot noise, read noise and the
reconciliation residual. The coefficients are in the magnitude's own units
(squared, gain included), so software folds K^2 into them.

- ``var = a*T + c*((e*e) >> 10) + b`` with NOISE_EN set, else 0.
  a is 12 bits, b 16 bits and c 8 bits, all unsigned.
- ``d = max(m*m - var, 0)`` and ``q = isqrt(d)``, the floor of the square root.
- ``R = floor(20376028 / T)``, where 20376028 = round(2^25 / K). For T = 0 the
  magnitude and q are 0, so R does not matter.
- ``DoLP = min((q * R) >> 16, 255)``, so that 256 stands for a DoLP of 1.

The variance and R are formed while the CORDIC runs, so only the square, the
root and one multiply follow it. The CORDIC gain is folded into the constant of
R, not into an extra multiply.

Pipeline and latency
--------------------

Latency is counted from a pixel entering to its result leaving. The window for
(r, c) is complete when (r+2, c+2) arrives, two line periods and two cycles
later. A result is on the output ports a fixed 28 cycles after the cycle in
which pixel (r+2, c) is at the input port, so the pipeline after window
completion is D = 26 cycles, the most that the latency limit of two lines plus
28 cycles allows. The plan first had D = 22. Unit synthesis at the slow corner
showed that the serial steps of the CORDIC, the square root and the divider
cost 3.5 to 4.5 ns each (a carry chain of 15 to 17 bits), so the four spare
cycles went to the DoLP unit and the interpolation network.

=================== ============ ==========================================
unit                cycles       contents
=================== ============ ==========================================
``pds_linebuf``     4            input register, SRAM read, window shift
``pds_interp``      5            sample and weight select, products, ReLU,
                                 residuals, clamp
``pds_reconcile``   1            e, J, emitted angles, S1, S2, T
``pds_stokes``      1            CORDIC start (sign fold)
``pds_cordic``      6            two iterations a cycle
``pds_dolp``        10           m*m, d, square root, q*R, saturation;
                                 var and R run alongside from reconcile
``pds_top``         1            output register
=================== ============ ==========================================

The line buffer's four cycles count from pixel (r+2, c) at the port to its
window at the line buffer's outputs, two of them the wait for (r+2, c+2). The
other units add 24 cycles, so a result is on the output ports 28 cycles after
the cycle in which pixel (r+2, c) is at the input port. At W = 2448 with no
horizontal blanking the latency is 2*2448 + 28 = 4924 cycles.

At the end of a frame the line buffer makes two more rows on its own (rows H
and H+1, mirrored), starting one and two measured line periods after the
start of the last input line, so the last two result lines keep the input's
cadence. The line period is the number of cycles between the starts of the
last two input lines, counted on the ungated clock.

Line buffer and memories
------------------------

The line buffer keeps four lines in twelve RM_IHPSG13_1P_256x48_c2_bm_bist
(596.48 x 118.78 um, all pins on Metal2 along one long edge). A 48-bit word
holds four pixels, so a 2448-pixel line is 612 words. Row R is stored in line
slot R mod 4, and each slot uses three SRAMs, selected by the word address
bits [9:8] (banks 0 and 1 full, bank 2 words 512 to 611). In the second cycle
of every four-cycle word slot all four line slots are read, one word ahead of
the window. Three cycles later the slot of the oldest line is written with the
newest line's packed word, seven cycles after that word's old contents were
read. The last word of a line reads word 0 of the next line, which is held
through the blanking. No SRAM sees more than two accesses in four cycles and a
read never meets a write in one cycle. The plan first expected two bank
channels to be active at once around words 256 and 512. With reads and writes
in fixed cycles of the word slot they never overlap, and channels share no
driver or bus either way.

Clock to A_DOUT is 5.32 ns at the slow corner, so each SRAM's read data are
captured by 48 flip-flops beside its pins, with no logic between. The bank mux
works on these registers in the next cycle. A_MEN is low when an SRAM is not
accessed, the BIST inputs are tied inactive, A_BM is all ones and A_DLY is 1.

Clocks, modes and resets
------------------------

============ ========================= ==========
clock        func                      shift
============ ========================= ==========
``pix_clk``  7.518 ns                  40 ns
``apb_clk``  20 ns, asynchronous       40 ns
============ ========================= ==========

Setup uncertainty is 0.2 ns and hold uncertainty 40 ps, with 5% derates early
and late and a maximum transition of 1.2 ns. In ``shift`` both clocks run at
25 MHz with scan_en and scan_mode at 1. Each of the eight chains stays in one
domain (seven on pix_clk, one on apb_clk), so no lockup latches are needed.
Every flip-flop is a scan flip-flop except the first stage of a synchronizer,
and no chain ends on such a stage.

pix_clk passes a root clock gate placed next to its pin. The gate's enable
comes straight from one flip-flop, which is set by an incoming valid, by an
active frame (from its start until its flush and drain have finished) and by a
pending configuration request. The input register, the enable flip-flop, the
framing detector, the line-period counter, the flush timer, the drain counter,
the synchronizers and the status bits stay on the ungated clock. Yosys adds
clock gates (sg13g2_slgcp_1) for enabled registers. apb_clk has a root gate
enabled by apb_psel for the register storage only, and the APB reset
synchronizer, the handshake synchronizers and the pending flag stay on the
ungated apb_clk. Both root gates and every inferred gate take scan_en as test
enable. In scan_mode each reset synchronizer's output follows its reset pin,
so that shift never resets a chain.

The pixel clock tree is built by the flow's tree builder from the root gate,
which stands at the core's west edge beside the pix_clk pin, and then
reshaped in three steps:

- The ungated tree's roots are driven by a buffer beside the pin, so that the
  pin net carries only the root gate and that buffer.
- The builder's first buffers of the gated trees are moved beside the root
  gate, and repeaters carry the clock to the middle of the sinks.
- The builder balances branches, the SRAM clock pins among them, with chains
  of delay buffers against its own estimate. Each chain is then shortened,
  in measured rounds, until its latest sink is no later than the latest sink
  that no chain delays.

Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of
Metal2's. The tree's figures by branch are in the runs records.

Configuration crosses from apb_clk to pix_clk as a qualified crossing with a
four-phase level handshake. The whole active copy loads in one pix_clk cycle in
which the synchronized request is high and no frame is active, which includes
the cycle that accepts a start of frame. The loaded configuration therefore
applies to the whole of that frame. Status returns through a second four-phase
handshake that repeats continuously. apb_presetn resets both of its sides, the
pixel side through a synchronizer of pix_clk, and pix_rst_n resets neither, so
the holding register never changes while the APB side can copy it. During a
pixel reset the transfer goes on and carries the reset state.

Both resets are asserted asynchronously and released through a two-stage
synchronizer of each clock that they reach. Datapath registers carry no reset,
and every valid bit does.

Floorplan
---------

The outline was fixed at RTL freeze and is set in the flow as numbers. It
comes from the frozen netlist after scan replacement, whose cells take
570,716 um2 and whose SRAMs take 850,199 um2, together 1,420,915 um2:

- At 53% utilization that needs a core of 2,681,000 um2. A core of 1.6:1
  would be 1,294 um high, which rounds up to 343 rows of 3.78 um (1,296.54 um).
- With margins of 7.56 um to the die, the die is 1,311.66 um high. A die of
  1.6:1 is then 2,098.66 um wide, and the core width of 2,083.30 um rounds
  down to 4,340 sites of 0.48 um (2,083.20 um), which gives a die of
  2,098.56 x 1,311.66 um (1.5999:1, 2,752,597 um2).
- Utilization at the floorplan is then 52.6% of the core. This is the figure
  that the target of 53% is measured on, and the floorplan check in CI and the
  own utilization check hold it to within a point. The tree, repair, hold
  cells and antenna diodes added later raise the placed figure, which the
  checks give for information with the core area left free for the ECO.

The plan first estimated 0.85 mm2 of SRAM and 0.60 mm2 of cells in a core of
2.74 mm2, about 2,120 x 1,325 um.

- The SRAMs form two columns of six in the north-west, unrotated (R0 and MX),
  so that their Metal2 pins face three horizontal pin channels of 100 um.
  Channel b holds bank b of all four line slots, two SRAMs facing it from each
  side. Pairs stand back to back 20 um apart, and the columns 80 um apart. The
  array is about 1,273 x 1,053 um.
- Each read capture register is placed in the two rows at its own SRAM's pin
  edge, under its A_DOUT pin, before global placement. The SRAMs block every
  vertical track (Metal2 and Metal4) and Metal3, so no signal can cross a row
  of SRAMs north to south, only through the gap between the columns or east of
  the array. The bank mux joins words of all three channels, and global
  placement puts it in the middle channel unless told otherwise, so the
  channels are closed to global placement and the mux sits east of the array.
  They are opened again for the tie, clock-tree and hold cells that belong at
  the SRAM pins.
- The input register and word packing sit in the south-west below the array,
  next to the pixel pins on the west edge. The datapath runs west to east
  through interpolation, reconciliation, Stokes, CORDIC and DoLP to the output
  register along the east edge.
- The active configuration copy sits beside the interpolation network. The APB
  staging registers sit along the south edge by the APB and scan pins.
- Macros get a 40 um halo except toward their pin channels.
- Signals use Metal1 to Metal5. The grid uses Metal1 rails, horizontal Metal5
  straps and vertical TopMetal1 straps at 75.6 um. Over each SRAM, pairs of
  2 um Metal5 straps every 30 um cross its Metal4 supply pins; a 10 um pitch
  took 40% of the only horizontal layer left over the SRAMs. The block's
  supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
  Static drop is at most 3% on each rail.

Size
----

HIDDEN sets the size of the interpolation network. The flow was run through
placement at each value, and HIDDEN = 1 came nearest the planned 31,000 cells
with 33,924 placed cells (42,877 at 2 and 53,919 at 3). The statement of work
accepts one to three channels with the throughput unchanged, so the RTL, the
cases and the bench use HIDDEN = 1. About 1,500 tie cells hold the reset pins
of registers without a reset, shared by up to eight pins each.

The 31,000 cells of the statement of work were an estimate made before
synthesis. HIDDEN = 1 is the smallest setting, and no logic is added or
removed to reach a size, so the planned size is corrected to what the frozen
RTL gives:

============================== ================ ==========================
stage                          cells            run
============================== ================ ==========================
synthesis                      29,075           sign-off size check, runs 07
placed, before the clock tree  33,924           runs 04
final, routed                  42,219           runs 07
============================== ================ ==========================

The cells added after placement are counted by kind in each whole run's
record. The locked limits plan 62,000 cells, a ceiling on the synthesized
count that allows for the spread between synthesis settings.

Budgets
-------

- Clock period 7.518 ns, less 0.2 ns uncertainty and 5% late derate, leaves
  about 6.9 ns of logic and wire per stage at the slow corner.
- SRAM read: 5.32 ns clock to output plus setup into the capture register, with
  under 0.1 ns of wire at the pins, leaves 0.55 to 1.2 ns depending on the
  SRAM's clock arrival against the capture register's.
- Output ports: 7.518 - 3.75 - 0.2 = 3.57 ns for clock to output, the offset
  from the mean clock arrival and the wire to the east edge. Input ports:
  7.518 - 3.0 - 0.2 = 4.3 ns. Port registers sit within 300 ps of pix_clk's
  mean arrival.
- APB ports: 20 - 9 - 0.2 = 10.8 ns each way.
- Root-gate enable: launched at leaf latency, captured at the root gate, so it
  loses most of the 3.0 ns insertion delay and keeps about 3.5 ns.
- Clock tree: insertion at most 3.0 ns and skew at most 0.6 ns at the slow
  corner.
- Pins: 19 west, 68 east and 101 south.
- Wires: the flow estimates wires with values correlated against extraction
  with IHP_rcx_patterns.rules (about 0.17 fF/um on Metal2 to Metal4), 12%
  up at the slow corner and 12% down at the fast one, as sign-off extracts.
  The kit's LEF values give about half that capacitance.

Second stepping
---------------

The extended-life grade ships as a second revision, an ECO on the routed
base database with 60 ps of hold uncertainty and a 0.8 ns transition limit.
It needs no change to the RTL or the bench, so there is no patch in eco/.
The base's RTL, constraints and flow stay as they are, and the ECO is a
stage of its own on the base's final database, described in the notes
Anjouan-PDS second stepping.

RTL freeze
----------

The RTL is frozen at commit 293c4ba. Its last change packed the weight
staging array, so that the flat elaboration of synthesis and the
hierarchical one of sign-off name its bits alike. Later RTL changes need a
reason from a report, a review or a failing test, and are recorded in the
commit that makes them.
