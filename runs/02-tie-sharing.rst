Tie cells shared between flip-flops
===================================

The placement at HIDDEN 2 (RTL of commit 6570045 with uncommitted datapath
edits) counted 7,157 tie cells among 46,971 placed cells::

    cells by kind
      tie                7157
      buffer             3812
      scan flip-flop     6381
      total             46971

Every flip-flop of the kit has a reset pin, so a register without a reset
ties RESET_B high, and ``repair_tie_fanout`` leaves one tie cell per pin.

Fix. After ``repair_tie_fanout``, the placement script merges the ties of
neighbouring pins: within each 30 um square, up to eight pins (the kit's
fanout limit) share one tie cell. The next placement of the same RTL removed
4,422 high and 1,050 low ties::

    share_ties sg13g2_tiehi: removed 4422 tie cells
    share_ties sg13g2_tielo: removed 1050 tie cells
      tie                1681
      total             42877

The datapath had changed between the two runs, so only the tie count compares
directly. Slew and fanout were not checked on the shared ties beyond
``repair_design``, which runs after the merge.
