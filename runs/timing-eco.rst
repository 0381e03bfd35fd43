Timing summary, eco revision
============================

Written by ``scripts/timing_summary.py`` from the sign-off run of runs record
11, in ``build/signoff/pds_eco`` (verdict PASS), whose database
``build/pds/eco/pds_eco.odb`` has SHA-256 be291d692017a843 and whose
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
func   slow_1p08V_125C  +0.201          0.000           0        +0.226         0.000          0
func   typ_1p20V_25C    +1.230          0.000           0        +0.127         0.000          0
func   fast_1p32V_m40C  +1.653          0.000           0        +0.058         0.000          0
shift  slow_1p08V_125C  +21.502         0.000           0        +0.226         0.000          0
shift  typ_1p20V_25C    +24.849         0.000           0        +0.127         0.000          0
shift  fast_1p32V_m40C  +26.754         0.000           0        +0.058         0.000          0
=====  ===============  ==============  ==============  =======  =============  =============  =======

Worst paths
-----------

=====  ===============  ========  ==========  ===========================================  ====================================================
mode   corner           check     slack (ns)  startpoint                                   endpoint
=====  ===============  ========  ==========  ===========================================  ====================================================
func   slow_1p08V_125C  setup     +0.2005     u_datapath.u_interp.weight[0][11]$_DFF_P_/Q  u_datapath.u_interp.group_sum[0][15]$_DFF_P_/D
func   slow_1p08V_125C  hold      +0.2262     u_linebuf.sram_data[79]$_DFFE_PP_/Q          u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[31]
func   typ_1p20V_25C    recovery  +1.2295     apb_presetn                                  u_apb_rst_sync.sync_out$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    hold      +0.1270     u_linebuf.history[45]$_DFF_P_/Q              u_linebuf.win_pix[105]$_DFFE_PP_/SCD
func   fast_1p32V_m40C  recovery  +1.6532     apb_presetn                                  u_apb_rst_sync.sync_meta$_DFF_PN0_/RESET_B
func   fast_1p32V_m40C  hold      +0.0578     u_linebuf.history[79]$_DFF_P_/Q              u_linebuf.win_pix[223]$_DFFE_PP_/SCD
shift  slow_1p08V_125C  setup     +21.5019    apb_paddr[6]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  slow_1p08V_125C  hold      +0.2261     u_linebuf.sram_data[79]$_DFFE_PP_/Q          u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[31]
shift  typ_1p20V_25C    setup     +24.8489    apb_paddr[6]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  typ_1p20V_25C    hold      +0.1270     u_linebuf.history[45]$_DFF_P_/Q              u_linebuf.win_pix[105]$_DFFE_PP_/SCD
shift  fast_1p32V_m40C  setup     +26.7543    apb_paddr[6]                                 u_regs.prdata_q[6]$_DFF_PN0_/D
shift  fast_1p32V_m40C  hold      +0.0578     u_linebuf.history[79]$_DFF_P_/Q              u_linebuf.win_pix[223]$_DFFE_PP_/SCD
=====  ===============  ========  ==========  ===========================================  ====================================================

Transition
----------

The worst pin is the one with the least slack against its own limit, the SDC's
or a lower one of its Liberty cell.

=====  ===============  ====================================================  ===============  ==========  =========
mode   corner           worst pin                                             transition (ns)  limit (ns)  pins over
=====  ===============  ====================================================  ===============  ==========  =========
func   slow_1p08V_125C  hold24849/A                                           0.697            0.800       0
func   typ_1p20V_25C    u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.226            0.476       0
func   fast_1p32V_m40C  u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.137            0.380       0
shift  slow_1p08V_125C  hold24849/A                                           0.697            0.800       0
shift  typ_1p20V_25C    u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.226            0.476       0
shift  fast_1p32V_m40C  u_linebuf.g_slot[3].g_bank[1].u_sram.u_mem/A_DIN[42]  0.137            0.380       0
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
func   slow_1p08V_125C  apb_clk  flip-flops       472    1.385     1.435      1.479     0.094
func   slow_1p08V_125C  pix_clk  flip-flops       5064   2.228     2.407      2.769     0.542
func   slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.366     2.526      2.667     0.301
func   slow_1p08V_125C  pix_clk  all sinks        5076   2.228     2.408      2.769     0.542
func   typ_1p20V_25C    apb_clk  flip-flops       472    0.882     0.921      0.943     0.060
func   typ_1p20V_25C    pix_clk  flip-flops       5064   1.444     1.566      1.813     0.369
func   typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.540     1.641      1.735     0.196
func   typ_1p20V_25C    pix_clk  all sinks        5076   1.444     1.566      1.813     0.369
func   fast_1p32V_m40C  apb_clk  flip-flops       472    0.607     0.621      0.646     0.040
func   fast_1p32V_m40C  pix_clk  flip-flops       5064   0.984     1.081      1.275     0.291
func   fast_1p32V_m40C  pix_clk  SRAM clock pins  12     1.063     1.141      1.208     0.145
func   fast_1p32V_m40C  pix_clk  all sinks        5076   0.984     1.081      1.275     0.291
shift  slow_1p08V_125C  apb_clk  flip-flops       472    1.385     1.435      1.479     0.094
shift  slow_1p08V_125C  pix_clk  flip-flops       5064   2.228     2.407      2.769     0.542
shift  slow_1p08V_125C  pix_clk  SRAM clock pins  12     2.366     2.526      2.667     0.301
shift  slow_1p08V_125C  pix_clk  all sinks        5076   2.228     2.408      2.769     0.542
shift  typ_1p20V_25C    apb_clk  flip-flops       472    0.882     0.921      0.943     0.060
shift  typ_1p20V_25C    pix_clk  flip-flops       5064   1.444     1.566      1.813     0.369
shift  typ_1p20V_25C    pix_clk  SRAM clock pins  12     1.540     1.641      1.735     0.196
shift  typ_1p20V_25C    pix_clk  all sinks        5076   1.444     1.566      1.813     0.369
shift  fast_1p32V_m40C  apb_clk  flip-flops       472    0.607     0.621      0.646     0.040
shift  fast_1p32V_m40C  pix_clk  flip-flops       5064   0.984     1.081      1.275     0.291
shift  fast_1p32V_m40C  pix_clk  SRAM clock pins  12     1.063     1.141      1.208     0.145
shift  fast_1p32V_m40C  pix_clk  all sinks        5076   0.984     1.081      1.275     0.291
=====  ===============  =======  ===============  =====  ========  =========  ========  =========
