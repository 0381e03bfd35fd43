Timing summary, base revision
=============================

Written by ``scripts/timing_summary.py`` from the sign-off run of runs record
10, in ``build/signoff/pds`` (verdict PASS), whose database
``build/pds/final/pds_final.odb`` has SHA-256 4f5a5f9a9a76311f and whose
constraints are ``constraints/pds_func.sdc``, ``constraints/pds_shift.sdc``.
Slack, paths, transition and the flip-flop clock sinks are the run's own
figures. The SRAM clock pins are timed again by this script in OpenSTA, on the
run's database, parasitics and constraints, one mode and corner a session.

Slack
-----

Setup counts every late check (register setup, recovery, output ports and
bounded delays), hold every early one. TNS and the failing endpoints count the
run's endpoint slacks.

=====  ===============  ==============  ==============  =======  =============  =============  =======
mode   corner           setup WNS (ns)  setup TNS (ns)  failing  hold WNS (ns)  hold TNS (ns)  failing
=====  ===============  ==============  ==============  =======  =============  =============  =======
func   slow_1p08V_125C  +0.201          0.000           0        +0.222         0.000          0
func   typ_1p20V_25C    +1.229          0.000           0        +0.124         0.000          0
func   fast_1p32V_m40C  +1.653          0.000           0        +0.064         0.000          0
shift  slow_1p08V_125C  +21.448         0.000           0        +0.222         0.000          0
shift  typ_1p20V_25C    +24.823         0.000           0        +0.124         0.000          0
shift  fast_1p32V_m40C  +26.740         0.000           0        +0.064         0.000          0
=====  ===============  ==============  ==============  =======  =============  =============  =======

Worst paths
-----------

=====  ===============  ========  ==========  ===========================================  ====================================================
mode   corner           check     slack (ns)  startpoint                                   endpoint
=====  ===============  ========  ==========  ===========================================  ====================================================
func   slow_1p08V_125C  setup     +0.2008     u_datapath.u_interp.weight[0][11]$_DFF_P_/Q  u_datapath.u_interp.group_sum[0][15]$_DFF_P_/D
func   slow_1p08V_125C  hold      +0.2221     u_linebuf.sram_data[79]$_DFFE_PP_/Q          u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[31]
func   typ_1p20V_25C    recovery  +1.2292     apb_presetn                                  u_apb_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    hold      +0.1237     u_linebuf.sram_data[46]$_DFFE_PP_/Q          u_linebuf.g_slot[0].g_bank[0].u_sram.u_mem/A_DIN[46]
func   fast_1p32V_m40C  recovery  +1.6531     apb_presetn                                  u_apb_rst_sync.sync_meta$_DFF_PN0_/RESET_B
func   fast_1p32V_m40C  hold      +0.0641     u_linebuf.sram_write[2]$_DFF_PN0_/Q          u_linebuf.column[4]$_DFFE_PN0P_/SCD
shift  slow_1p08V_125C  setup     +21.4482    apb_paddr[7]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  slow_1p08V_125C  hold      +0.2220     u_linebuf.sram_data[79]$_DFFE_PP_/Q          u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[31]
shift  typ_1p20V_25C    setup     +24.8230    apb_paddr[7]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  typ_1p20V_25C    hold      +0.1238     u_linebuf.sram_data[46]$_DFFE_PP_/Q          u_linebuf.g_slot[0].g_bank[0].u_sram.u_mem/A_DIN[46]
shift  fast_1p32V_m40C  setup     +26.7398    apb_paddr[7]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  fast_1p32V_m40C  hold      +0.0641     u_linebuf.sram_write[2]$_DFF_PN0_/Q          u_linebuf.column[4]$_DFFE_PN0P_/SCD
=====  ===============  ========  ==========  ===========================================  ====================================================

Transition
----------

The worst pin is the one with the least slack against its own limit, the SDC's
or a lower one of its Liberty cell.

=====  ===============  ====================================================  ===============  ==========  =========
mode   corner           worst pin                                             transition (ns)  limit (ns)  pins over
=====  ===============  ====================================================  ===============  ==========  =========
func   slow_1p08V_125C  _45936_/GATE                                          0.988            1.200       0
func   typ_1p20V_25C    u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.226            0.476       0
func   fast_1p32V_m40C  u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.135            0.380       0
shift  slow_1p08V_125C  _45936_/GATE                                          0.988            1.200       0
shift  typ_1p20V_25C    u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.226            0.476       0
shift  fast_1p32V_m40C  u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.135            0.380       0
=====  ===============  ====================================================  ===============  ==========  =========

Clock insertion
---------------

Insertion is the clock's arrival at a sink, midway between its early and late
arrival, as sign-off measures it. Skew is the spread from the earliest to the
latest sink of the row. The OpenSTA sessions of this script read the run's
flip-flop sinks again within 2.4 ps.

=====  ===============  =======  ===============  =====  ========  =========  ========  =========
mode   corner           clock    sinks            count  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
func   slow_1p08V_125C  apb_clk  flip-flops       472    1.385     1.436      1.479     0.094
func   slow_1p08V_125C  pix_clk  flip-flops       5064   2.224     2.410      2.764     0.540
func   slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.358     2.518      2.658     0.300
func   slow_1p08V_125C  pix_clk  all sinks        5076   2.224     2.410      2.764     0.540
func   typ_1p20V_25C    apb_clk  flip-flops       472    0.882     0.922      0.943     0.060
func   typ_1p20V_25C    pix_clk  flip-flops       5064   1.440     1.567      1.809     0.369
func   typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.535     1.635      1.729     0.194
func   typ_1p20V_25C    pix_clk  all sinks        5076   1.440     1.567      1.809     0.369
func   fast_1p32V_m40C  apb_clk  flip-flops       472    0.607     0.621      0.646     0.040
func   fast_1p32V_m40C  pix_clk  flip-flops       5064   0.981     1.082      1.272     0.291
func   fast_1p32V_m40C  pix_clk  SRAM clock pins  12     1.060     1.137      1.204     0.144
func   fast_1p32V_m40C  pix_clk  all sinks        5076   0.981     1.082      1.272     0.291
shift  slow_1p08V_125C  apb_clk  flip-flops       472    1.385     1.436      1.479     0.094
shift  slow_1p08V_125C  pix_clk  flip-flops       5064   2.224     2.410      2.764     0.540
shift  slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.358     2.518      2.658     0.300
shift  slow_1p08V_125C  pix_clk  all sinks        5076   2.224     2.410      2.764     0.540
shift  typ_1p20V_25C    apb_clk  flip-flops       472    0.882     0.922      0.943     0.060
shift  typ_1p20V_25C    pix_clk  flip-flops       5064   1.440     1.567      1.809     0.369
shift  typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.535     1.635      1.729     0.194
shift  typ_1p20V_25C    pix_clk  all sinks        5076   1.440     1.567      1.809     0.369
shift  fast_1p32V_m40C  apb_clk  flip-flops       472    0.607     0.621      0.646     0.040
shift  fast_1p32V_m40C  pix_clk  flip-flops       5064   0.981     1.082      1.272     0.291
shift  fast_1p32V_m40C  pix_clk  SRAM clock pins  12     1.060     1.137      1.204     0.144
shift  fast_1p32V_m40C  pix_clk  all sinks        5076   0.981     1.082      1.272     0.291
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
