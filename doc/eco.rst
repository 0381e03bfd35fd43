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
   and up to three rounds of antenna repair follow, each routed again.
8. Fill and global connections are added, the outputs are written and both
   corners are extracted as in the final stage.

The stage fails when added plus resized instances exceed the cap, when a
base cell is removed or an unchanged one moves, or when a clock cell or
clock net is touched.
``eco.rpt`` holds the figures before and after: pins and nets over the
limit, hold endpoints with negative slack under the ECO's uncertainty, and
setup and hold by corner. ``changed_cells.txt`` lists every added, resized
and moved cell.

The functional mode alone is repaired. Its hold checks include the scan
data pins, and the shift mode's hold paths are the same at the fast corner,
so sign-off times both modes and the stage times one.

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
================== ============================================ ==============================

The scan-shift, hold-buffer and idle-power checks are the base's own,
pointed at the ECO's netlist, database and SPEF.

How sign-off judges the grade
-----------------------------

The locked limits keep 40 ps of hold uncertainty and a 1.2 ns slew limit as
floors, and the sdc check only requires each mode's SDC to be no easier than
them. The slack check times the SDC as read, so hold is judged with the
60 ps of the ECO's SDC, and the electrical check holds every pin to the
SDC's 0.8 ns as well as to Liberty's own limits. The locked file therefore
needs no change for the grade.
