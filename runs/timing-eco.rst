Timing summary, eco revision
============================

Written by ``scripts/timing_summary.py`` from the sign-off run of runs record
16, in ``build/signoff/pds_eco`` (verdict PASS), whose database
``build/pds/eco/pds_eco.odb`` has SHA-256 ce2dec5f51f896cd and whose
constraints are ``constraints/pds_eco_func.sdc``,
``constraints/pds_eco_shift.sdc``. Slack, paths, transition and the flip-flop
clock sinks are the run's own figures. The SRAM clock pins are timed again by
this script in OpenSTA, on the run's database, parasitics and constraints, one
mode and corner a session.

Slack
-----

Setup counts every late check (register setup, recovery, output ports and
bounded delays), hold every early one. TNS and the failing endpoints count the
run's endpoint slacks.

=====  ===============  ==============  ==============  =======  =============  =============  =======
mode   corner           setup WNS (ns)  setup TNS (ns)  failing  hold WNS (ns)  hold TNS (ns)  failing
=====  ===============  ==============  ==============  =======  =============  =============  =======
func   slow_1p08V_125C  +0.282          0.000           0        +0.109         0.000          0
func   typ_1p20V_25C    +1.194          0.000           0        +0.072         0.000          0
func   fast_1p32V_m40C  +1.657          0.000           0        +0.020         0.000          0
shift  slow_1p08V_125C  +22.137         0.000           0        +0.109         0.000          0
shift  typ_1p20V_25C    +25.193         0.000           0        +0.072         0.000          0
shift  fast_1p32V_m40C  +26.893         0.000           0        +0.020         0.000          0
=====  ===============  ==============  ==============  =======  =============  =============  =======

Worst paths
-----------

=====  ===============  ========  ==========  ===========================================  ==============================================
mode   corner           check     slack (ns)  startpoint                                   endpoint
=====  ===============  ========  ==========  ===========================================  ==============================================
func   slow_1p08V_125C  setup     +0.2816     u_datapath.u_interp.weight[0][31]$_DFF_P_/Q  u_datapath.u_interp.group_sum[0][35]$_DFF_P_/D
func   slow_1p08V_125C  hold      +0.1086     u_regs.status_hold[12]$_DFFE_PP_/Q           u_regs.frame_count_q[7]$_DFF_PN0_/SCD
func   typ_1p20V_25C    recovery  +1.1944     apb_presetn                                  u_apb_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    hold      +0.0725     u_regs.status_hold[12]$_DFFE_PP_/Q           u_regs.frame_count_q[7]$_DFF_PN0_/SCD
func   fast_1p32V_m40C  recovery  +1.6565     apb_presetn                                  u_apb_rst_sync.sync_meta$_DFF_PN0_/RESET_B
func   fast_1p32V_m40C  hold      +0.0201     u_linebuf.win_pix[269]$_DFFE_PP_/Q           u_linebuf.history[68]$_DFF_P_/SCD
shift  slow_1p08V_125C  setup     +22.1367    apb_paddr[7]                                 u_regs.prdata_q[9]$_DFF_PN0_/D
shift  slow_1p08V_125C  hold      +0.1086     u_regs.status_hold[12]$_DFFE_PP_/Q           u_regs.frame_count_q[7]$_DFF_PN0_/SCD
shift  typ_1p20V_25C    setup     +25.1934    apb_paddr[7]                                 u_regs.prdata_q[9]$_DFF_PN0_/D
shift  typ_1p20V_25C    hold      +0.0724     u_regs.status_hold[12]$_DFFE_PP_/Q           u_regs.frame_count_q[7]$_DFF_PN0_/SCD
shift  fast_1p32V_m40C  setup     +26.8932    apb_paddr[7]                                 u_regs.prdata_q[9]$_DFF_PN0_/D
shift  fast_1p32V_m40C  hold      +0.0201     u_linebuf.win_pix[269]$_DFFE_PP_/Q           u_linebuf.history[68]$_DFF_P_/SCD
=====  ===============  ========  ==========  ===========================================  ==============================================

Transition
----------

The worst pin is the one with the least slack against its own limit, the SDC's
or a lower one of its Liberty cell.

=====  ===============  ================================================  ===============  ==========  =========
mode   corner           worst pin                                         transition (ns)  limit (ns)  pins over
=====  ===============  ================================================  ===============  ==========  =========
func   slow_1p08V_125C  _32584_/B1                                        0.739            0.800       0
func   typ_1p20V_25C    u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.251            0.476       0
func   fast_1p32V_m40C  u_linebuf.g_slot[1].g_bank[0].u_sram.u_mem/A_WEN  0.147            0.380       0
shift  slow_1p08V_125C  _32584_/B1                                        0.739            0.800       0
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
func   slow_1p08V_125C  pix_clk  flip-flops       5064   2.185     2.424      2.643     0.458
func   slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.188     2.401      2.590     0.402
func   slow_1p08V_125C  pix_clk  all sinks        5076   2.185     2.424      2.643     0.458
func   typ_1p20V_25C    apb_clk  flip-flops       472    0.913     0.979      1.034     0.121
func   typ_1p20V_25C    pix_clk  flip-flops       5064   1.409     1.568      1.702     0.293
func   typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.396     1.540      1.646     0.250
func   typ_1p20V_25C    pix_clk  all sinks        5076   1.396     1.567      1.702     0.306
func   fast_1p32V_m40C  apb_clk  flip-flops       472    0.600     0.641      0.680     0.079
func   fast_1p32V_m40C  pix_clk  flip-flops       5064   0.951     1.075      1.165     0.215
func   fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.941     1.047      1.122     0.181
func   fast_1p32V_m40C  pix_clk  all sinks        5076   0.941     1.075      1.165     0.225
shift  slow_1p08V_125C  apb_clk  flip-flops       472    1.448     1.558      1.639     0.191
shift  slow_1p08V_125C  pix_clk  flip-flops       5064   2.185     2.424      2.643     0.458
shift  slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.188     2.401      2.590     0.402
shift  slow_1p08V_125C  pix_clk  all sinks        5076   2.185     2.424      2.643     0.458
shift  typ_1p20V_25C    apb_clk  flip-flops       472    0.913     0.979      1.034     0.121
shift  typ_1p20V_25C    pix_clk  flip-flops       5064   1.409     1.568      1.702     0.293
shift  typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.396     1.540      1.646     0.250
shift  typ_1p20V_25C    pix_clk  all sinks        5076   1.396     1.567      1.702     0.306
shift  fast_1p32V_m40C  apb_clk  flip-flops       472    0.600     0.641      0.680     0.079
shift  fast_1p32V_m40C  pix_clk  flip-flops       5064   0.951     1.075      1.165     0.215
shift  fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.941     1.047      1.122     0.181
shift  fast_1p32V_m40C  pix_clk  all sinks        5076   0.941     1.075      1.165     0.225
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
