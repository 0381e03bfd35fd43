Placement baseline at HIDDEN 1
==============================

``make place`` on commit a0c2aaa with the default settings (8 threads)::

    worst slack max 0.273
    tns max 0.000
    die 2084.64 x 1311.66 um, core area 2682904 um2
    cell area 605919 um2, macro area 850199 um2, utilization 54.3%

Run time: synthesis 17 s, scan 1 s, floorplan and grid 3 s, placement 57 s.
The floorplan holds 53.0% utilization before placement and 54.3% after
repair. The worst setup path runs from the divider's quotient register
through the product q*R and its saturation into ``u_dolp.out_dolp``::

    u_datapath.u_dolp.out_dolp[2]$_SDFF_PP1_/D    6.924    6.651    0.273 (MET)
    u_datapath.u_dolp.out_dolp[0]$_SDFF_PP1_/D    6.925    6.646    0.279 (MET)
    u_datapath.u_dolp.remainder[214]$_DFF_P_/D    6.959    6.640    0.319 (MET)

Scan chains: seven of 723 flip-flops on pix_clk and one of 469 on apb_clk,
5,530 scan flip-flops in all, the six synchronizer first stages left out.
``make check-floorplan`` passed all its items and rejected the bad settings
file. ``signoff run --early`` on the placed database passed lock, exceptions,
constrained and sdc (47 items).

Not yet judged: clocks are ideal, so port skew, insertion delay and hold are
open; wire parasitics come from the kit's layer values, not extraction; the
SRAM inputs need about 1 ns of hold, which only the clock tree stage will
repair.

.. image:: place.png
   :width: 600
