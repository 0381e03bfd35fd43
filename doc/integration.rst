Anjouan-PDS integration notes
=============================

The block ``pds_top`` is hardened flat on IHP SG13G2 with its twelve
RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs inside, and is handed to chip
integration as a set of views, in two revisions. The ports and their
behaviour are given in the interface specification. The chip also needs
the facts below, which the views do not carry.

Release 1.2
-----------

Release 1.2 keeps the outline, pins, pin order, constraints and kinds of
views of release 1.1. The block and its views are timed on the kit's own
cell Liberty (sg13g2_stdcell revision 0.1.4) everywhere, and the RTL is
mended for three faults against the interface specification. Both
revisions were built and signed off again in one run of one commit (runs
record 18, run rec7, commit bd8de86), and their views were written by that
run's ``make signoff``. Release 1.2 is commit 2719c19; ``make release`` on
it gave SIGNOFF PASS for both revisions under the release bars.

What the chip sees differently:

- A valid pixel at pix_in in the cycle in which a frame's last result is
  on the output ports is dropped with ERR_OVERRUN. Release 1.1 took it as
  outside the frame (ERR_SOF, or a new frame for a start of frame).
- After an apb_presetn longer than the status bound, STATUS reads 0 and
  then a state taken after the reset. Release 1.1 showed the state from
  when the reset came.
- The status transfer is reset by apb_presetn alone, on both sides; the
  pixel side releases through a new synchronizer of pix_clk
  (``u_status_rst_sync``). During pix_rst_n the transfer goes on and brings
  the reset state. apb_presetn is therefore bounded to pix_clk's registers
  too, by the same constraint as before.
- Scan chain 6 holds 724 flip-flops (release 1.1: 723); the other chains
  are unchanged.
- Power on the workload at the typical corner: 54.05 mW, of which 12.36 mW
  in the clock network (release 1.1 on its own views 51.98 and 11.82 mW,
  on the kit's views 52.74 and 12.03 mW); the ECO revision 54.06 mW.
- pix_clk: sign-off's mean latency at the slow corner is 2.490 ns, its skew
  0.378 ns and port skew 0.180 ns (ECO revision: 2.478, 0.384 and 0.193
  ns); by the own check, 2.371 to 2.782 ns. The worst clock pin transition
  is 115.0 ps at the typical corner (ECO 117.6 ps).
- Setup margins are small: +0.035 ns in the base and +0.011 ns in the ECO
  revision at the slow corner, inside the block. Port timing is in the
  models and in runs/timing-base.rst and runs/timing-eco.rst.
- Static drop: 0.10% (1.20 mV) with every TopMetal1 strap as an ideal
  source.

The models of release 1.2 were not compared port by port with release
1.1's (``make handoff-compare``), since release 1.1's build folder was not
on the machine that built release 1.2.

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, outline, pins, pin order, constraints
and kinds of views, and changes the clock tree and the power. Both
revisions were built and signed off again in one run of one commit (runs
record 16), and their views were written by that run's ``make signoff``
(``handoff-base`` and ``handoff-eco``, each check passing). Release 1.1
is commit 9829361; ``make release`` on it gave SIGNOFF PASS for both
revisions under the release bars.
Where a later section of these notes gives a figure from release 1.0's runs
(records 10 to 12), release 1.1's differs as follows (base revision, runs
record 16):

- pix_clk insertion: sign-off's mean clock latency at the slow corner is
  2.424 ns (typical 1.568 ns); over the sinks, by the timing summary's
  measure (mean of early and late arrival), 2.195 to 2.638 ns at the slow
  corner and 1.410 to 1.698 ns at the typical one; by the own check (late
  arrival with derates) 2.305 to 2.770 ns, against 2.370 to 2.931 ns in
  release 1.0. The chip's tree budget for pix_clk is to be taken from
  release 1.1's Liberty models and runs/timing-base.rst, not from release
  1.0's.
- Power on the workload at the typical corner: 51.98 mW (release 1.0:
  59.32 mW), of which 11.82 mW in the clock network (18.56 mW); the ECO
  revision 51.97 mW.
- Static drop: 0.096% (1.15 mV) with every TopMetal1 strap as an ideal
  source (release 1.0: 0.19%).
- Port registers: sign-off's port skew on pix_clk is 0.228 ns in the base
  and 0.237 ns in the ECO revision (bound 0.5 ns).
- The free clock for the ungated registers (clk_en_q and both reset
  synchronizers among them) is still taken ahead of the root clock gate,
  and is built from delay cells instead of sg13g2_buf_16 chains.
- The ECO revision keeps every clock net's wires as the base has them, so
  its clock insertion equals the base's within the coupling of changed
  neighbours (own check: 2.775 ns latest, skew 0.481 ns).

Release 1.1 on the kit's current cell views
-------------------------------------------

Release 1.1 was signed off on the flow platform's copy of the cell Liberty
(revision 0.1.3). A chip that times release 1.1's views or netlist with the
kit's own copy (revision 0.1.4) sees the figures below, from a partial
sign-off of release 1.1's databases on the kit's views (runs record 17).
Release 1.2 moves the block and its views to 0.1.4.

=====================================  ======================  ======================
figure (base revision)                 0.1.3 (release 1.1)     0.1.4
=====================================  ======================  ======================
setup, func, slow                      +0.229 ns               +0.007 ns
hold, fast                             +0.037 ns               +0.010 ns
pix_clk mean latency, slow             2.424 ns                2.423 ns
pix_clk mean latency, typical, fast    1.568, 1.075 ns         1.567, 1.073 ns
port skew on pix_clk                   0.228 ns                0.228 ns
clock pin slew, typical                144.6 ps                145.5 ps
power on the workload, clock power     51.98, 11.82 mW         52.74, 12.03 mW
=====================================  ======================  ======================

The ECO revision reads -0.009 ns of hold at the fast corner on 0.1.4 (four
scan paths between neighbouring registers), so a chip on 0.1.4 should take
the base revision of release 1.1 or release 1.2.

Hand-off views
--------------

We deliver two revisions of the block, the base revision and the ECO
revision, each as the views below. They are built by ``make handoff`` and
are not kept in the repository, except the pin order and the timing summary
of each revision.

============== =========================== ===========================================
view           file                        contents
============== =========================== ===========================================
layout         ``pds_top.gds``             the whole block, SRAMs and cells included
abstract       ``pds_top.lef``             outline, pins and obstructions
timing model   ``pds_top_CORNER.lib``      one Liberty file per corner
netlist        ``pds_top.v``               the final netlist, clock tree and fill
                                           included
parasitics     ``pds_top_CORNER.spef``     one SPEF per corner
constraints    ``pds_top_func.sdc``,       the sign-off constraints of each mode,
               ``pds_top_shift.sdc``       flattened into one file
pin order      ``doc/pin_order.csv``       committed, see below
timing         ``runs/timing-base.rst``,   committed, one per revision, written from
               ``runs/timing-eco.rst``     that revision's sign-off run
============== =========================== ===========================================

Every view of a revision is written from the same final database, and
``SHA256SUMS`` in the revision's folder lists their hashes.

Corners
~~~~~~~

============ ================================ ========================== ==================
corner       standard cells                   SRAM                       parasitics
============ ================================ ========================== ==================
slow         sg13g2_stdcell_slow_1p08V_125C   slow_1p08V_125C            max RC (x 1.12)
typical      sg13g2_stdcell_typ_1p20V_25C     typ_1p20V_25C              nominal
fast         sg13g2_stdcell_fast_1p32V_m40C   fast_1p32V_m55C            min RC (x 0.88)
============ ================================ ========================== ==================

From release 1.2 the cell views of every corner are the kit's own Liberty
files, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``),
and the SRAM's are the kit's (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``).
Sign-off, every flow stage and the timing models read the same files.
Releases 1.0 and 1.1 were signed off on the flow platform's copy of the cell
Liberty, revision 0.1.3.

All three SPEF files are extracted from the final layout with
IHP_rcx_patterns.rules of the flow's IHP platform. That deck is nominal only,
so the slow and fast files scale its capacitance, as sign-off does. The SRAM
has no -40 C view, and the fast corner takes its -55 C one.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by write_timing_model in an OpenROAD session
that holds one corner alone, with that corner's SPEF. With several corners
loaded, the fast model took the slow corner's clock-to-output and hid hold
misses at the top. The models have these properties, which the top must
allow for:

- They time the functional mode. scan_en and scan_mode are held at 0, so the
  scan ports carry no arcs, and shift timing is left to the flattened SDC
  with the netlist and SPEF.
- They carry no derate. The top applies its own, 5% early and late as the
  block was signed off.
- No port has a driving cell, since write_timing_model adds the driver's
  delay to every arc of its port, and the top would count its own driver
  twice. With the SDC's sg13g2_buf_4 on pix_clk the fast model's
  clock-to-output rose by 60 ps; on the data inputs the setup and hold
  constraints moved by up to 29 ps at the fast corner and 106 ps at the slow
  one, hold to the optimistic side (base revision, models written with and
  without the driver on the database of runs record 10). The data inputs
  keep the transition that the SDC's sg13g2_buf_4 gives them at each corner
  (scripts/handoff_port_slews.tcl), so the scalar constraint arcs are taken
  at that transition.
- The clock insertion to the block's registers is given as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on pix_clk and
  apb_pclk. OpenSTA reads them as internal clock latency
  (``report_clock_latency -include_internal_latency``).
- VDD and VSS are supply pins on the library's voltage map.

Constraints
~~~~~~~~~~~

The constraint files of the two modes source a common file and sign-off's
helper for the mean clock arrival. For the hand-off they are read on the
final database with all three corners and their parasitics loaded, and
written back by write_sdc. The result is plain SDC. Every port budget refers
to the one register clock pin (``-reference_pin``) that lies nearest the
mean arrival at all three corners at once. Those pins are inside the block,
so the files serve flat timing of the chip with the block's netlist and
SPEF. With the Liberty models they can be read for their clocks,
uncertainties and limits only.

The abstract carries no antenna values, so nets that cross the block's edge
can break the antenna rule in the chip's GDS while the chip's own antenna
check passes. We recommend an sg13g2_antennanp beside each gate of the chip
that a block output drives and beside each chip driver of a block input.

Outline and pins
----------------

The block is a rectangle of width 1.6 times its height, 2,098.56 x
1,311.66 um in both revisions, as fixed at RTL freeze. The
SRAMs sit in two columns in the north-west, and the datapath runs west to
east, so the pixel stream enters on the west edge and leaves on the east
one. The APB and scan ports are on the south edge.

======= ============================================= ========= ===== =========================================
edge    ports                                         layer     pins  stretch
======= ============================================= ========= ===== =========================================
west    pix_clk, pix_rst_n, pix_in_valid,             Metal3    19    from 20 um above the core up to 10 um
        pix_in_data                                                   below the SRAM array
east    pix_out_valid, pix_out_data, pix_out_sof,     Metal3    68    the core's height less 20 um at each end
        pix_out_eol, pix_out_eof
south   apb_*, scan_en, scan_mode, scan_in, scan_out  Metal2    101   the middle 80% of the core's width
north   none
top     VDD, VSS straps                               TopMetal1       the core, see below
======= ============================================= ========= ===== =========================================

Signal pins are spread evenly over their stretch, in the dictionary order of
their names, and each is a 0.3 x 1.0 um shape on the die edge. The chip's
pixel receiver should abut the west edge and the result formatter the east
edge, because the port budgets below leave little wire outside the block.

Pin order
~~~~~~~~~

The committed pin order ``doc/pin_order.csv`` is written by
``scripts/pin_order.tcl`` from the base revision's final database, through
``make pin-order-update``. It has one row per pin shape.

============ =============================================================
column       contents
============ =============================================================
pin          port name, with the bit in brackets
direction    input, output or inout
use          signal, power or ground
edge         west, east, south, north, or top for a supply strap
order        position on the edge, from 1
layer        metal layer of the shape
x_um, y_um   centre of the shape, from the block's lower left corner
width_um,    size of the shape
height_um
============ =============================================================

Pins are ordered counter-clockwise from the south-west corner: the south edge
from west to east, the east edge from south to north, the north edge from
east to west and the west edge from north to south. Supply straps are
numbered from west to east. ``make pin-order-base`` and
``make pin-order-eco`` write the order of each revision again and fail on
any pin that differs from the committed file, so the two revisions are held
to one pin order.

Supply
------

The block has one supply, VDD at 1.2 V nominal, with VSS. Its supply pins
are the vertical TopMetal1 straps of its grid, 2.2 um wide, VDD and VSS
alternating, 75.6 um apart on each net and running the height of the core.
The pin order lists every strap. The block's SRAMs are fed through Metal5
straps under them and need nothing from the chip.

TopMetal2 is left to the chip. The abstract blocks Metal1 to TopMetal1 over
the whole block, so the chip routes across it on TopMetal2 alone and joins
the straps from there, with horizontal TopMetal2 stripes and vias down to
TopMetal1 (in OpenROAD, a macro grid of the block with add_pdn_connect only).
Every strap should be joined, because the block's own drop was judged with
all of them held at the supply.

The block takes 3% of the chip's static drop budget on each rail, the limit
of its sign-off. The base revision's sign-off run (runs record 10) measured
0.19% (2.22 mV) with every TopMetal1 strap as an ideal source, on a workload
of 59.32 mW at the typical corner. The
chip's own drop up to the straps comes on top of the block's.

Clocks and port budgets
-----------------------

=========== ============= ============= ======================================
port        SDC clock     func period   shift period
=========== ============= ============= ======================================
pix_clk     ``pix_clk``   7.518 ns      40 ns
apb_pclk    ``apb_clk``   20 ns         40 ns
=========== ============= ============= ======================================

The two clocks are asynchronous. Every crossing between them is inside the
block, with its own synchronizers, and the chip may declare the clocks
asynchronous. pix_clk passes a root clock gate next to its pin and apb_pclk
a gate enabled by apb_psel.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay of each clock, its spread over the sinks and the SRAM
clock pins' share are given by corner in the timing summary of each revision
(the "Clock insertion" table of ``runs/timing-base.rst`` and
``runs/timing-eco.rst``). The chip's clock tree must deliver pix_clk to the block's pin
ahead of the chip's own registers by the block's mean insertion, so that the
clock reaches the block's registers and the chip's registers that exchange
data with them together. The Liberty models carry the insertion of each
corner for the chip's tree builder.

Mean-arrival convention
~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. An input budget is the time after the clock edge, as it
arrives on average at the block's registers, that the chip may take to bring
the data to the pin. An output budget is the time before the next such edge
that the chip needs from the pin. The plan places the port registers within
300 ps of that mean. Sign-off holds them to 0.5 ns on pix_clk and 0.6 ns on
apb_clk at every corner, and read 0.161 ns on pix_clk at the slow corner in
the base revision's sign-off run (runs record 10).

=============================== ========= ============== ============== ============== ============
ports                           clock     input, max     output, max    min, both      block keeps
=============================== ========= ============== ============== ============== ============
pix_in_valid, pix_in_data       pix_clk   3.0 ns                        0              4.3 ns
pix_out_*                       pix_clk                  3.75 ns        0              3.57 ns
apb_* inputs and outputs        apb_clk   9.0 ns         9.0 ns         0              10.8 ns
scan_in[6:0], scan_out[6:0]     pix_clk   25% of period  25% of period  0
scan_in[7], scan_out[7]         apb_clk   25% of period  25% of period  0
scan_en, scan_mode              both      25% of period                 0
pix_rst_n                       pix_clk   25% of period                 no hold check
apb_presetn                     apb_clk   25% of period                 no hold check
=============================== ========= ============== ============== ============== ============

What the block keeps is the period less the budget and the 0.2 ns setup
uncertainty. A minimum of 0 means the chip's data must not change before the
mean clock arrival at the block's registers. Hold uncertainty is 40 ps in the
base revision and 60 ps in the ECO revision. The block was timed with every
input driven by an sg13g2_buf_4 and with 20 fF on each pixel output and
10 fF on every other output. A weaker driver or a larger load must be timed
again with the models.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of each clock that they reach. apb_presetn has one of
pix_clk as well, for the pixel side of the status transfer, which pix_rst_n
does not reset.

============= ========= ======================== ===========================================
port          clock     minimum length           note
============= ========= ======================== ===========================================
pix_rst_n     pix_clk   two periods, 15.1 ns     clocks may stop while both resets are low
apb_presetn   apb_clk   two periods, 40 ns       pix_clk must run while apb_presetn alone
                                                 is low
============= ========= ======================== ===========================================

The constraints bound each reset pin to one pixel clock period from the
chip's pin to every flip-flop it clears (set_max_delay with
-ignore_clock_latency), and take no hold check from it. The first pixel
accepted after pix_rst_n rises and the first APB transfer after apb_presetn
rises are given in the interface specification.

Scan
----

Scan flip-flops are inserted by the flow after synthesis and stitched into
eight chains, each in one clock domain, so no chain needs a lockup latch.
No chain ends on the first stage of a synchronizer.

======= ========== ============= ============== ===========================
chain   clock      scan input    scan output    flip-flops
======= ========== ============= ============== ===========================
0 to 5  pix_clk    scan_in[n]    scan_out[n]    723 each
6       pix_clk    scan_in[6]    scan_out[6]    724
7       apb_pclk   scan_in[7]    scan_out[7]    469
======= ========== ============= ============== ===========================

Shift runs with scan_mode and scan_en at 1 and both clocks at 25 MHz. In
scan_mode each reset synchronizer's output follows its reset pin, and every
clock gate is open. In functional mode scan_en and scan_mode must be held
at 0, scan_in is ignored and scan_out carries no information. If the chip
joins chains of the two domains, it must put a lockup latch between them.

SRAM test pins
--------------

The SRAMs' test and configuration pins are tied inside the block and are
not ports, so the chip has no BIST access to them. The memories are tested
through the functional path.

================================================= ========== ===============================
SRAM pin                                          tied to    reason
================================================= ========== ===============================
A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,    0          BIST port unused
A_BIST_REN
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM                0          BIST port unused
A_BM                                              all ones   every write is a whole word
A_DLY                                             1          as the SRAM's datasheet asks
================================================= ========== ===============================

Fill and density
----------------

The block's layout has standard-cell fillers but no metal or Activ fill.
Sign-off ran the kit's DRC deck without its density rules (the release run
of runs record 12 notes that density was not checked), so the chip's fill
pass must cover the block's area, and metal and Activ density are judged on
the chip. The kit's extra rules ran with no marker in the sign-off runs of
records 10 and 11; sign-off leaves them out of a release of this size.

Revisions
---------

The ECO revision repairs hold and transition on the routed base revision.
It differs from the base revision only as listed below. Pins, outline,
supply grid, SRAM placement, clocks, periods and port budgets are the same,
and ``make pin-order-eco`` holds the ECO revision to the committed pin order.

============================== ============= ===================================
item                           base          ECO
============================== ============= ===================================
hold uncertainty               40 ps         60 ps
maximum transition             1.2 ns        0.8 ns
instances added or resized                   at most 3% of the base revision's
                                             (1,238 of 41,276 in run 09)
============================== ============= ===================================

The slack, transition and insertion of each revision are in its timing
summary. The ECO revision's constraints are constraints/pds_eco_func.sdc and
constraints/pds_eco_shift.sdc, flattened like the base revision's.

Building the views
------------------

================================ ===========================================================
target                           result
================================ ===========================================================
``make handoff``                 both revisions
``make handoff-base``            views of the base revision in ``HANDOFF_DIR/base``, loaded
                                 back and checked, and its pin order compared
``make handoff-eco``             the same for the ECO revision in ``HANDOFF_DIR/eco``
``make pin-order-base``,         the pin order of one revision against the committed file
``make pin-order-eco``
``make pin-order-update``        writes the committed pin order from the base revision
``make timing-summary-base``,    the timing summary of one revision's sign-off run
``make timing-summary-eco``
``make handoff-check-bad``,      the bad cases of the view check, the pin order check and
``make pin-order-bad``,          the timing summary, each of which must fail for its own
``make timing-summary-bad``      reason
================================ ===========================================================

``HANDOFF_SOURCE`` and ``HANDOFF_ECO_SOURCE`` name the folders of the two
final databases (``$(BUILD)/final`` with ``pds_final.*`` and ``$(BUILD)/eco``
with ``pds_eco.*``), and ``HANDOFF_DIR`` the output folder
(``$(BUILD)/handoff``). ``TIMING_BASE_RUN`` and ``TIMING_ECO_RUN`` name the
sign-off run folders, and ``TIMING_BASE_OUT`` and ``TIMING_ECO_OUT`` the
summaries, which are committed as ``runs/timing-base.rst`` and
``runs/timing-eco.rst``. A missing input stops the target.

The view check reads the abstract with the kit's LEF, compares its pins with
the database's pin order, reads the three models on one top that holds the
block alone, and reports setup and hold at the pixel ports at each corner.
The timing summary takes slack, paths, transition and the flip-flop clock
sinks from the sign-off run's reports, and times the SRAM clock pins again in
OpenSTA on the run's database and parasitics. It refuses a database that is
not the run's and a report that it cannot read.
