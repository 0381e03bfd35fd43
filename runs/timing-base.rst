Timing summary, base revision
=============================

Written by ``scripts/timing_summary.py`` from the sign-off run of runs record
16, in ``build/signoff/pds`` (verdict PASS), whose database
``build/pds/final/pds_final.odb`` has SHA-256 080c8edefecc09be and whose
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
func   slow_1p08V_125C  +0.229          0.000           0        +0.098         0.000          0
func   typ_1p20V_25C    +1.194          0.000           0        +0.070         0.000          0
func   fast_1p32V_m40C  +1.657          0.000           0        +0.037         0.000          0
shift  slow_1p08V_125C  +22.169         0.000           0        +0.098         0.000          0
shift  typ_1p20V_25C    +25.221         0.000           0        +0.070         0.000          0
shift  fast_1p32V_m40C  +26.919         0.000           0        +0.037         0.000          0
=====  ===============  ==============  ==============  =======  =============  =============  =======

Worst paths
-----------

=====  ===============  ========  ==========  ====================================  ==========================================
mode   corner           check     slack (ns)  startpoint                            endpoint
=====  ===============  ========  ==========  ====================================  ==========================================
func   slow_1p08V_125C  setup     +0.2292     drain[0]$_DFFE_PN0P_/Q                u_linebuf.sram_address[2]$_DFFE_PP_/D
func   slow_1p08V_125C  hold      +0.0978     u_linebuf.sram_data[142]$_DFFE_PP_/Q  u_linebuf.sram_enable[8]$_DFF_PN0_/SCD
func   typ_1p20V_25C    recovery  +1.1945     apb_presetn                           u_apb_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    hold      +0.0701     u_linebuf.sram_data[142]$_DFFE_PP_/Q  u_linebuf.sram_enable[8]$_DFF_PN0_/SCD
func   fast_1p32V_m40C  recovery  +1.6565     apb_presetn                           u_apb_rst_sync.sync_meta$_DFF_PN0_/RESET_B
func   fast_1p32V_m40C  hold      +0.0374     u_linebuf.sram_data[143]$_DFFE_PP_/Q  u_linebuf.sram_write[8]$_DFF_PN0_/SCD
shift  slow_1p08V_125C  setup     +22.1693    apb_paddr[7]                          u_regs.prdata_q[9]$_DFF_PN0_/D
shift  slow_1p08V_125C  hold      +0.0979     u_linebuf.sram_data[142]$_DFFE_PP_/Q  u_linebuf.sram_enable[8]$_DFF_PN0_/SCD
shift  typ_1p20V_25C    setup     +25.2214    apb_paddr[7]                          u_regs.prdata_q[9]$_DFF_PN0_/D
shift  typ_1p20V_25C    hold      +0.0701     u_linebuf.sram_data[142]$_DFFE_PP_/Q  u_linebuf.sram_enable[8]$_DFF_PN0_/SCD
shift  fast_1p32V_m40C  setup     +26.9190    apb_paddr[7]                          u_regs.prdata_q[9]$_DFF_PN0_/D
shift  fast_1p32V_m40C  hold      +0.0374     u_linebuf.sram_data[143]$_DFFE_PP_/Q  u_linebuf.sram_write[8]$_DFF_PN0_/SCD
=====  ===============  ========  ==========  ====================================  ==========================================

Transition
----------

The worst pin is the one with the least slack against its own limit, the SDC's
or a lower one of its Liberty cell.

=====  ===============  ================================================  ===============  ==========  =========
mode   corner           worst pin                                         transition (ns)  limit (ns)  pins over
=====  ===============  ================================================  ===============  ==========  =========
func   slow_1p08V_125C  hold23304/A                                       1.121            1.200       0
func   typ_1p20V_25C    u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.251            0.476       0
func   fast_1p32V_m40C  u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.147            0.380       0
shift  slow_1p08V_125C  hold23304/A                                       1.121            1.200       0
shift  typ_1p20V_25C    u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.251            0.476       0
shift  fast_1p32V_m40C  u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.147            0.380       0
=====  ===============  ================================================  ===============  ==========  =========

Clock insertion
---------------

Insertion is the clock's arrival at a sink, midway between its early and late
arrival, as sign-off measures it. Skew is the spread from the earliest to the
latest sink of the row. The OpenSTA sessions of this script read the run's
flip-flop sinks again within 0.0 ps.

=====  ===============  =======  ===============  =====  ========  =========  ========  =========
mode   corner           clock    sinks            count  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
func   slow_1p08V_125C  apb_clk  flip-flops       472    1.448     1.558      1.639     0.191
func   slow_1p08V_125C  pix_clk  flip-flops       5064   2.195     2.424      2.638     0.443
func   slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.219     2.415      2.596     0.377
func   slow_1p08V_125C  pix_clk  all sinks        5076   2.195     2.424      2.638     0.443
func   typ_1p20V_25C    apb_clk  flip-flops       472    0.913     0.979      1.034     0.121
func   typ_1p20V_25C    pix_clk  flip-flops       5064   1.410     1.568      1.698     0.288
func   typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.414     1.549      1.654     0.240
func   typ_1p20V_25C    pix_clk  all sinks        5076   1.410     1.568      1.698     0.288
func   fast_1p32V_m40C  apb_clk  flip-flops       472    0.601     0.641      0.680     0.079
func   fast_1p32V_m40C  pix_clk  flip-flops       5064   0.951     1.075      1.162     0.211
func   fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.950     1.053      1.127     0.177
func   fast_1p32V_m40C  pix_clk  all sinks        5076   0.950     1.075      1.162     0.212
shift  slow_1p08V_125C  apb_clk  flip-flops       472    1.448     1.558      1.639     0.191
shift  slow_1p08V_125C  pix_clk  flip-flops       5064   2.195     2.424      2.638     0.443
shift  slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.219     2.415      2.596     0.377
shift  slow_1p08V_125C  pix_clk  all sinks        5076   2.195     2.424      2.638     0.443
shift  typ_1p20V_25C    apb_clk  flip-flops       472    0.913     0.979      1.034     0.121
shift  typ_1p20V_25C    pix_clk  flip-flops       5064   1.410     1.568      1.698     0.288
shift  typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.414     1.549      1.654     0.240
shift  typ_1p20V_25C    pix_clk  all sinks        5076   1.410     1.568      1.698     0.288
shift  fast_1p32V_m40C  apb_clk  flip-flops       472    0.601     0.641      0.680     0.079
shift  fast_1p32V_m40C  pix_clk  flip-flops       5064   0.951     1.075      1.162     0.211
shift  fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.950     1.053      1.127     0.177
shift  fast_1p32V_m40C  pix_clk  all sinks        5076   0.950     1.075      1.162     0.212
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
