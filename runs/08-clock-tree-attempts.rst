Clock tree attempts and the stopped run 08
==========================================

The pixel clock missed its insertion delay (3.385 ns against 3.0) and skew
(0.827 ns against 0.6) in the whole run of record 07. This record reads that
tree by branch, states the cause, and compares the attempts at the clock
tree stage, each on the same placement (run 08 at the fixed outline, RTL of
293c4ba, HIDDEN 1).

Run 07 by branch
----------------

The own clock check on the extracted database of run 07, slow corner:

=====================  =====  =========  =========  =========
branch                 sinks  min (ns)   mean (ns)  max (ns)
=====================  =====  =========  =========  =========
root gate CLK          1      0.212      0.212      0.212
root gate GCLK         1      0.554      0.554      0.554
SRAM A_CLK             12     2.892      3.130      3.385
gated flip-flops       4905   2.558      2.891      3.275
ungated flip-flops     159    2.636      2.941      3.092
=====================  =====  =========  =========  =========

::

    delay buffers on the latest sink's path: 14 of 21 cells (u_linebuf.g_slot[2].g_bank[0].u_sram.u_mem/A_CLK)
    delay buffers on the earliest sink's path: 0 of 11 cells (u_regs.cfg_width[4]$_DFFE_PN1P_/CLK)
    clock transition: worst 0.441 ns at clkbuf_0_pix_clk/A on pix_clk, 0 of 1479 clock nets of pix_clk and apb_clk over 0.8 ns

Three causes show in the paths:

- The tree builder balances the SRAM clock pins as macros, with chains of
  delay buffers (14 in the latest path, 1.5 ns). Our trimming of chains saw
  only register sinks, since the mean-arrival procedure leaves macros out,
  so the SRAM chains were never shortened.
- The pin net of pix_clk also fed the ungated tree's roots a millimetre east
  (0.23 pF), which slowed the root gate's clock input: 0.21 ns at the pin
  and 0.34 ns through the gate.
- The trunk from the root gate to the gated tree's root and the upper tree
  levels run mostly on Metal2 and Metal3 (routed clock wire 49 mm on Metal2,
  81 mm on Metal3, 38 mm on Metal4 and Metal5), about 1.0 ns from the gate
  to the middle of the sinks.

Attempts at the clock tree stage
--------------------------------

All figures are the flow's own estimates at the clock tree stage
(placement parasitics, slow corner), on run 08's placement.

========================================  ==============  =======  ======  ======  =============
attempt                                   insertion (ns)  skew     SRAM    setup   hold cells
========================================  ==============  =======  ======  ======  =============
run 07's tree (trim by mean, SRAMs out)   2.513 to 3.291  0.778    3.557*  -0.184  867, 14,152 um2
A: pin buffer, trim to the latest free    2.077 to 2.492  0.415    2.186   -0.143  393, 6,405 um2
   sink, SRAMs in, clock on Metal4/5                               to
                                                                   2.480
B: as A, trim to the mean of free sinks   2.122 to 2.576  0.454    2.277   -0.143  445, 7,236 um2
                                                                   to
                                                                   2.526
========================================  ==============  =======  ======  ======  =============

\* late arrival in a full clock path report; the other SRAM figures are the
mean of early and late arrival, as the own check reads them.

Attempt A keeps the structure (root gate at the pin, a repeated trunk to the
gated root) and changes three things: the ungated roots hang on a buffer
beside the pin, every delay chain loses links while its latest sink, SRAM
pins included, is later than the latest sink with no chain above it, and
clock nets are routed on Metal4 and Metal5, estimated with those layers'
mean resistance and capacitance. A and B differ only in the trimming rule;
A gives the lower maximum and skew and was taken for run 09. Run 08 itself
(mean trimming without the SRAM pins, clocks on every layer) was stopped in
detailed routing once A was measured, since its tree was known to miss.

Run 08 through global route
---------------------------

Run 08 also carried the fixed outline (2,098.56 x 1,311.66 um, 52.6% at the
floorplan), rows cut 2.4 um from the SRAMs, and repair at global route with
a 30% slew margin. Placement showed WNS +0.039 ns (estimate, 55.0%); global
route then gave, before and after its repair::

    global route, slow setup WNS -1.049 ns TNS -159.009 ns, hold WNS -0.301 ns TNS -7.424 ns
    after repair, slow setup WNS -0.741 ns TNS -32.543 ns, hold WNS 0.116 ns TNS 0.000 ns
    after repair, fast setup WNS 1.290 ns TNS 0.000 ns, hold WNS 0.017 ns TNS 0.000 ns

Global route reads about a nanosecond pessimistic against extraction here,
as in run 07. Nothing past global route was measured in run 08.

Run 07's slew misses by kind
----------------------------

``make slew-kinds`` (scripts/slew_kinds.tcl) grouped the 192 pins of run 07's
sign-off slew report by net, driver and the step that made them, on run 07's
database:

======================  ========================  ====  ====  ==========  ==========  ======  ======
driver                  net                       nets  pins  worst (ns)  median      median  with
                                                                          length um   fanout  diodes
======================  ========================  ====  ====  ==========  ==========  ======  ======
repair buffer (place)   repair                    23    118   1.514       862         6       9
synthesis register      synthesis with scan link  16    42    1.673       1584        2       0
repair buffer (fanout)  scan enable               5     24    1.531       1465        4       0
synthesis cell          synthesis                 4     8     1.682       309         1       0
total                                             48    192   1.682       929         2       9
======================  ========================  ====  ====  ==========  ==========  ======  ======

- No hold buffer sits on a failing net, and diodes only on nine SRAM input
  and address nets.
- The SRAM capture registers (sg13g2_sdfrbpq_1 and _2) drive the bank mux's
  first buffer 870 to 1,460 um east, across the array. The scan link to the
  next register is short.
- The scan-enable tree ends in buffers with 1.0 to 1.7 mm of wire.
- Four sg13g2_a221oi_1 cells drive about 300 um each.
- 81 of 2,616 SRAM input pins are over 80% of their own limit of 0.595 ns at
  the slow corner, most of them data inputs that one sg13g2_buf_4 serves in
  two SRAMs 800 to 900 um apart.

Each of these nets was repaired at global route, without margin, and was
read at 0.94 to 1.17 ns there. Routed and extracted wires then gave 1.4 to
1.7 ns. The cause is the estimate, not a stage that added load after the
repair, so the repair moves to the extracted parasitics (record 09).

.. image:: clock-07.png
