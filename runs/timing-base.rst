Timing summary, base revision
=============================

Written by ``scripts/timing_summary.py`` from the sign-off run of runs record
18, in ``build/signoff/pds`` (verdict PASS), whose database
``build/pds/final/pds_final.odb`` has SHA-256 1d9d9d6004b9a71c and whose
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
func   slow_1p08V_125C  +0.035          0.000           0        +0.163         0.000          0
func   typ_1p20V_25C    +1.049          0.000           0        +0.082         0.000          0
func   fast_1p32V_m40C  +1.564          0.000           0        +0.038         0.000          0
shift  slow_1p08V_125C  +21.573         0.000           0        +0.163         0.000          0
shift  typ_1p20V_25C    +24.936         0.000           0        +0.082         0.000          0
shift  fast_1p32V_m40C  +26.751         0.000           0        +0.038         0.000          0
=====  ===============  ==============  ==============  =======  =============  =============  =======

Worst paths
-----------

=====  ===============  ========  ==========  ====================================  ====================================================
mode   corner           check     slack (ns)  startpoint                            endpoint
=====  ===============  ========  ==========  ====================================  ====================================================
func   slow_1p08V_125C  setup     +0.0352     u_regs.cfg_noise_c[6]$_DFFE_PN0P_/Q   u_datapath.u_dolp.variance[26]$_SDFF_PN0_/D
func   slow_1p08V_125C  hold      +0.1633     u_linebuf.sram_data[81]$_DFFE_PP_/Q   u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[33]
func   typ_1p20V_25C    recovery  +1.0493     apb_presetn                           u_apb_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    hold      +0.0822     u_linebuf.pixel_data_q[12]$_DFF_P_/Q  u_linebuf.history[5]$_DFF_P_/SCD
func   fast_1p32V_m40C  recovery  +1.5638     apb_presetn                           u_status_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   fast_1p32V_m40C  hold      +0.0379     u_linebuf.pixel_data_q[12]$_DFF_P_/Q  u_linebuf.history[5]$_DFF_P_/SCD
shift  slow_1p08V_125C  setup     +21.5728    apb_paddr[7]                          u_regs.prdata_q[8]$_DFF_PN0_/D
shift  slow_1p08V_125C  hold      +0.1633     u_linebuf.sram_data[81]$_DFFE_PP_/Q   u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[33]
shift  typ_1p20V_25C    setup     +24.9356    apb_paddr[7]                          u_regs.prdata_q[8]$_DFF_PN0_/D
shift  typ_1p20V_25C    hold      +0.0821     u_linebuf.pixel_data_q[12]$_DFF_P_/Q  u_linebuf.history[5]$_DFF_P_/SCD
shift  fast_1p32V_m40C  setup     +26.7514    apb_paddr[7]                          u_regs.prdata_q[8]$_DFF_PN0_/D
shift  fast_1p32V_m40C  hold      +0.0379     u_linebuf.pixel_data_q[12]$_DFF_P_/Q  u_linebuf.history[5]$_DFF_P_/SCD
=====  ===============  ========  ==========  ====================================  ====================================================

Transition
----------

The worst pin is the one with the least slack against its own limit, the SDC's
or a lower one of its Liberty cell.

=====  ===============  ====================================================  ===============  ==========  =========
mode   corner           worst pin                                             transition (ns)  limit (ns)  pins over
=====  ===============  ====================================================  ===============  ==========  =========
func   slow_1p08V_125C  u_linebuf.g_slot[2].g_bank[1].u_sram.u_mem/A_DIN[38]  0.361            0.595       0
func   typ_1p20V_25C    u_linebuf.g_slot[2].g_bank[1].u_sram.u_mem/A_DIN[38]  0.212            0.476       0
func   fast_1p32V_m40C  u_linebuf.g_slot[0].g_bank[0].u_sram.u_mem/A_DIN[12]  0.162            0.380       0
shift  slow_1p08V_125C  u_linebuf.g_slot[2].g_bank[1].u_sram.u_mem/A_DIN[38]  0.361            0.595       0
shift  typ_1p20V_25C    u_linebuf.g_slot[2].g_bank[1].u_sram.u_mem/A_DIN[38]  0.212            0.476       0
shift  fast_1p32V_m40C  u_linebuf.g_slot[0].g_bank[0].u_sram.u_mem/A_DIN[12]  0.162            0.380       0
=====  ===============  ====================================================  ===============  ==========  =========

Clock insertion
---------------

Insertion is the clock's arrival at a sink, midway between its early and late
arrival, as sign-off measures it. Skew is the spread from the earliest to the
latest sink of the row. The OpenSTA sessions of this script read the run's
flip-flop sinks again within 0.0 ps.

=====  ===============  =======  ===============  =====  ========  =========  ========  =========
mode   corner           clock    sinks            count  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
func   slow_1p08V_125C  apb_clk  flip-flops       472    1.471     1.586      1.680     0.209
func   slow_1p08V_125C  pix_clk  flip-flops       5066   2.243     2.490      2.621     0.378
func   slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.253     2.471      2.606     0.354
func   slow_1p08V_125C  pix_clk  all sinks        5078   2.243     2.490      2.621     0.378
func   typ_1p20V_25C    apb_clk  flip-flops       472    0.915     0.994      1.052     0.137
func   typ_1p20V_25C    pix_clk  flip-flops       5066   1.408     1.593      1.692     0.284
func   typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.439     1.577      1.658     0.219
func   typ_1p20V_25C    pix_clk  all sinks        5078   1.408     1.593      1.692     0.284
func   fast_1p32V_m40C  apb_clk  flip-flops       472    0.603     0.654      0.690     0.087
func   fast_1p32V_m40C  pix_clk  flip-flops       5066   0.945     1.082      1.161     0.215
func   fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.971     1.070      1.125     0.154
func   fast_1p32V_m40C  pix_clk  all sinks        5078   0.945     1.082      1.161     0.215
shift  slow_1p08V_125C  apb_clk  flip-flops       472    1.471     1.586      1.680     0.209
shift  slow_1p08V_125C  pix_clk  flip-flops       5066   2.243     2.490      2.621     0.378
shift  slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.253     2.471      2.606     0.354
shift  slow_1p08V_125C  pix_clk  all sinks        5078   2.243     2.490      2.621     0.378
shift  typ_1p20V_25C    apb_clk  flip-flops       472    0.915     0.994      1.052     0.137
shift  typ_1p20V_25C    pix_clk  flip-flops       5066   1.408     1.593      1.692     0.284
shift  typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.439     1.577      1.658     0.219
shift  typ_1p20V_25C    pix_clk  all sinks        5078   1.408     1.593      1.692     0.284
shift  fast_1p32V_m40C  apb_clk  flip-flops       472    0.603     0.654      0.690     0.087
shift  fast_1p32V_m40C  pix_clk  flip-flops       5066   0.945     1.082      1.161     0.215
shift  fast_1p32V_m40C  pix_clk  SRAM clock pins  12     0.971     1.070      1.125     0.154
shift  fast_1p32V_m40C  pix_clk  all sinks        5078   0.945     1.082      1.161     0.215
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
