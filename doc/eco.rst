Anjouan-PDS second stepping
===========================

The second stepping of ``pds_top`` serves the extended-life industrial grade.
It is an ECO on the routed base database, and both steppings ship. The RTL,
the base constraints and the base flow stay as they are, so that ``make``
still builds the base, and the ECO is a stage of its own on top of it.

Targets
-------

The grade tightens two constraints and leaves every other one alone.

=============================== ======================= =======================
constraint                      base                    ECO
=============================== ======================= =======================
hold uncertainty                40 ps                   60 ps
core net transition limit       1.2 ns                  0.8 ns
setup                           met                     met
idle power                      at most 15% of the      at most 15% of the
                                workload's              workload's
hold buffer area                under 8% of cell area   under 8% of cell area
=============================== ======================= =======================

At most 3% of the base's instances may be added or resized. The base of
runs record 09 has 41,276 instances without fill (cells, SRAMs and
diodes), so the cap is 41,276 x 0.03 = 1,238.3, rounded down to 1,238
instances. Antenna diodes that the ECO's own routing needs count against it.
The final stage of record 09 found 4 nets over 0.8 ns and 1 hold endpoint
short of the extra 20 ps, which is the work that the ECO has to do. Record 07's
base, before the repair after routing, had 302 and 13.

What is frozen
--------------

- The clock tree: every clock net is dont_touch, and no cell that drives a
  clock net may be resized. The stage fails if one is.
- Clock wires: every clock net keeps the base's wires, with the same shapes,
  layers and vias. A clock net that the stage had to route would be guided
  on Metal4 and Metal5 as in the base, but none is expected, since no clock
  net may sit on a changed cell.
- Registers, clock gates and SRAMs keep their masters, because a resized sink
  would move its clock pin and reroute a clock net. Their data pins can still
  be buffered.
- Placement: every base cell is locked while the repairs run, and every
  unchanged one while the detailed placer runs. Only new and resized cells
  move. The stage fails if any other base cell moved, and writes the resized
  cells that did move to ``pds_eco_legalized.toml`` as the exceptions of the
  frozen placement, with their reason.
- Scan chains keep their order. Hold and repair buffers may sit on a link.
- Pins, pin order, outline and the logic are the base's, and the netlist is
  equivalent to the unchanged RTL.

Sign-off reads the same facts from the ``[frozen]`` table of the ECO's own
configuration, against the base database. That configuration includes the
stage's list of legalized cells, so the ECO must be built before it is
signed off.

How the stage works
-------------------

The stage (``flow/eco.tcl``, settings in ``flow/eco_config.tcl``) is one
round in one OpenROAD session:

1. The routed base database is read with the slow and fast Liberty of cells
   and SRAMs and the base's extracted SPEF of each corner, then the ECO's
   functional SDC.
2. Fillers are removed and an incremental global route is started. Nets
   that the repairs touch are estimated from placement, and every other net
   keeps its extracted parasitics. Estimates from the incremental global
   route stopped on a net whose route missed a pin (RSZ-0074).
3. ``repair_design`` repairs slew and capacitance 25% under the limits. The
   scan enables are held constant by the SDC, and repair_design skips
   constant nets, so the case analysis is lifted for this step.
4. Nets still over the limit have wires longer than repair_design allows
   for. Each gets a buffer halfway from its driver to its loads, and
   repair_design runs again, for two rounds.
5. ``repair_timing -hold`` repairs hold at the ECO's uncertainty with 30 ps of
   margin, with delay cells allowed as in the base flow. It does not trade
   setup for hold.
6. Unchanged cells are locked, ``detailed_placement`` legalizes the new and
   resized cells, and every signal net on a changed cell loses its wires.
7. The incremental global route ends, the changed nets are routed in detail,
   and up to three rounds of antenna repair follow, each routed again. The
   clock nets are held through every detailed route, as described below.
8. Fill and global connections are added, the outputs are written and both
   corners are extracted as in the final stage.

The stage fails when added plus resized instances exceed the cap, when a
base cell is removed or an unchanged one moves, when a clock cell or clock
net is touched, or when the detailed router changed a held clock net.
``eco.rpt`` holds the figures before and after: pins and nets over the
limit, hold endpoints with negative slack under the ECO's uncertainty, and
setup and hold by corner. ``changed_cells.txt`` lists every added, resized
and moved cell.

The functional mode alone is repaired. Its hold checks include the scan
data pins, and the shift mode's hold paths are the same at the fast corner,
so sign-off times both modes and the stage times one.

Holding the clock wires
-----------------------

dont_touch keeps the repairs off a clock net, but the detailed router still
rips up and moves clock wires next to the nets that it reroutes, and wire
type FIXED does not stop it either. The stage therefore holds the clock nets
in the database while the router runs:

- Before the first detailed route, every routed clock net has its own wire
  detached and is marked special, which the router does not route. Its vias
  are copied as special wires and its segments and patches as obstructions,
  so the router keeps its spacing to them. Segments are not kept as special
  wires, because the router reads a special rectangle as a path and extends
  it by half its width at both ends. That phantom end sits 0.1 um closer to
  its neighbours than the real wire. A trial on release 1.0's base with
  special segments, stopped after seven router iterations, kept 22 Metal2
  spacing markers against signal wires that the base already had there.
- The route guides of the held nets are dropped, because the router rejects
  the guides of a special net as unconnected (DRT-0218). The ECO database
  therefore holds no guides for clock nets.
- The router crashes at its end, in writing pin access points, when special
  nets meet access points stored by an earlier route. Every stored access
  point is removed before each detailed route of the stage and computed
  again by the router.
- A new or moved cell must not stand where a held clock net's Metal2 covers
  the way into one of its pins: on runs p11b and p12 such a cell, put in a
  gap that fill had held, left shorts against the obstruction that the
  router kept through all its iterations, wherever in that gap the cell was
  moved (runs record 15). While the repairs and the legalization place
  cells, every site under a clock net's Metal2 carries a placement
  blockage; the base cells there are locked and stay. Each detailed route
  stops after 30 iterations (the clean ECO routes so far needed at most 4).
  On run p14 the first detailed route ended with 0 violations, but a new
  buffer under a clock net's Metal1 shorted to it, which the router did not
  report and sign-off's routing and LVS checks did; the blockages therefore
  cover clock Metal1 too. With both, the ECO on p14 passed those checks
  (runs record 15).
- After the last antenna round, each held net must still have no wire of its
  own and exactly the vias that it was given, otherwise the stage fails. The
  obstructions and special wires are then removed, the special mark is
  cleared and the detached wire is attached again.

The attached wire is the base's own object, so its shapes come back as the
base has them, and the final antenna check and the extraction see them.
Sign-off's frozen clock-tree check compares cells and connections only, so
the wires are compared by the own check eco-clock-wires (see below).

Running it
----------

======================== ====================================================
target                   does
======================== ====================================================
``make eco``             ECO stage on ``$(BUILD)/final``, writes
                         ``$(BUILD)/eco/pds_eco.{odb,def,v,gds,png}`` and
                         ``pds_eco_{max,min}.spef``
``make eco-checks``      the ECO's own checks and their bad cases, each one
                         reported even after an earlier failure
``make signoff-eco``     ``signoff run signoff/pds_eco.toml``, then
                         ``eco-checks``
======================== ====================================================

``ECO_BASE`` names the folder of the base database (``pds_final.odb`` and
its two SPEF files) and ``ECO_DIR`` the output folder. A copy of a routed base
can stand in for the final stage without starting the base flow::

    make eco ECO_BASE=/path/to/base ECO_DIR=build/eco-dev THREADS=4

The stage repeats exactly at a fixed thread count.

Own checks
----------

================== ============================================ ==============================
check              passes when                                  bad case
================== ============================================ ==============================
eco-scan-order     every chain traced in the ECO netlist holds  two neighbours of chain 7
                   the base netlist's flip-flops in the same    swapped
                   order
eco-scan-shift     a shift through every chain of the ECO       the base's broken link of
                   netlist passes                               chain 7
eco-hold-buffers   hold cells are under 8% of the cell area     the base's flood of delay
                                                                cells
eco-share          added plus resized instances are within the  twice the cap of buffers
                   cap
eco-idle-power     idle power is at most 15% of the workload's  the base's idle window inside
                                                                the workload
eco-clock-wires    every clock net of the base DEF and of the   one Metal4 segment of
                   ECO DEF is in both, with the same wires      clknet_0__22402_ moved by one
                                                                track
eco-clock-tree     pix_clk insertion is at most 2.8 ns and      a delayed flip-flop that
                   skew at most 0.5 ns, with the ECO's SPEF     breaks the insertion limit
================== ============================================ ==============================

The scan-shift, hold-buffer, idle-power and clock-tree checks are the base's
own, pointed at the ECO's netlist, database and SPEF.

The clock-wire check (``scripts/check_clock_wires.py``) reads the NETS and
SPECIALNETS sections of both DEF files and takes every net of USE CLOCK in
either. Each net's wiring is cut into single segments, vias and patches on
absolute coordinates, so the same shapes written in another order compare
equal. It prints one line for every changed or missing net and fails on
any of them, and on a file that it cannot parse or whose net count does not
match its section header. A clock net left special by the stage would be
written in SPECIALNETS and fail the check as well. Its bad case edits the
ECO DEF, so it is only recognised on an ECO that passes. On an ECO with
changed clock nets of its own, the bad case fails for another reason.

Known weakness of release 1.0
-----------------------------

Release 1.0's ECO revision changed the wires of 8 clock nets, from 3 to 14
of the base's shapes each, although their cells and connections stayed the
base's:

- clknet_1_0_0__22434_, clknet_3_1__leaf__22438_
- clknet_leaf_19__22433_, clknet_leaf_20__22433_
- clknet_leaf_439_pix_clk_gated_regs, clknet_leaf_4_pix_clk_gated
- delaynet_25_pix_clk, delaynet_27_pix_clk

Its stage had only made the clock nets dont_touch, and it guided clock nets
on every routing layer. Sign-off passed, because its clock-tree check does
not compare wires. The worst clock pin slew at the typical corner, on the
CLK pin of the read register u_linebuf.g_slot[0].g_bank[1].u_sram.read_q,
moved from 145.2 ps to 135.9 ps in the sign-off of runs record 11. That
pin's net (clknet_7_96_0_pix_clk_gated_regs) is not among the 8, so the
change came through the wires next to it. The clock-wire check fails on
that revision and lists these 8 nets.

How sign-off judges the grade
-----------------------------

The locked limits keep 40 ps of hold uncertainty and a 1.2 ns slew limit as
floors, and the sdc check only requires each mode's SDC to be no easier than
them. The slack check times the SDC as read, so hold is judged with the
60 ps of the ECO's SDC, and the electrical check holds every pin to the
SDC's 0.8 ns as well as to Liberty's own limits. The locked file therefore
needs no change for the grade.
