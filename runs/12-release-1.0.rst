Release 1.0
===========

``make release THREADS=8`` on a clean clone of commit 5447f3c, from an
empty build folder and with an empty HOME, on this machine. ``make release``
is ``make signoff`` with sign-off's release bars (``--release`` in place of
``--record``): it builds both revisions from nothing, writes and checks the
hand-off views of each, runs ``signoff run --release`` on
``signoff/pds.toml`` and ``signoff/pds_eco.toml`` whole, and runs every own
check with its bad case. It started at 09:18 UTC and ended at 12:39 UTC
(201.7 minutes), exit 0::

    SIGNOFF PASS pds: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pds_eco: 32 passed; not applicable: levels, faults

Both reports carry ``"release": true``, and their ``record`` checks hold the
main figures within 2% of runs/signoff.csv (records 10 and 11).

Against the README
------------------

Every stage's database is bit-identical to that of records 10 and 11
(8 threads): the scan, floorplan, grid, placement, tree, global route,
route, post-route, clock-slew and final databases compare equal, the final
database's SHA-256 begins 4f5a5f9a9a76311f and the ECO database's
be291d692017a843 in both folders, and the two final GDS files differ only in
their date records. The figures therefore equal the README's:

==================================  ===================  ===================
figure                              README (10 and 11)   release run
==================================  ===================  ===================
base setup (func, slow)             +0.201 ns            +0.201 ns
base hold (fast)                    +0.064 ns            +0.064 ns
base clock pin slew (typical)       145.2 ps             145.2 ps
base power (typical, workload)      59.32 mW             59.32 mW
base IR drop                        0.19%                0.19%
base placed cells, cell area        41,264, 714,678 um2  41,264, 714,678 um2
base DRC deck markers               0                    0
insertion, skew (own, slow)         2.931 ns, 0.561 ns   2.931 ns, 0.561 ns
utilization at the floorplan        52.6%                52.6%
hold buffers, base                  1.59%                1.59%
idle power, base                    3.724 of 60.117 mW   3.724 of 60.117 mW
ECO setup (func, slow)              +0.201 ns            +0.201 ns
ECO hold (fast, 60 ps)              +0.058 ns            +0.058 ns
ECO changed cells (sign-off)        184 of cap 1,238     184
ECO changed share (own)             195, 0.47%           195, 0.47%
ECO hold buffers                    1.61%                1.61%
ECO idle power                      3.726 of 60.134 mW   3.726 of 60.134 mW
scan shift, both revisions          8 chains             8 chains, passed
four-state reset                    pass                 pass
==================================  ===================  ===================

Every own check passed and every bad case was rejected for its own reason
(clock tree, utilization, hold buffers, scan shift, four-state reset, idle
power on the base; scan order, scan shift, hold buffers, share and idle
power on the ECO; view and pin-order checks of both revisions).

What the release run left out
-----------------------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells. They ran, with no marker, in the non-release runs of records
  10 and 11 on the same GDS content.
- Density rules: ``[decks] density`` is not set, and the report notes
  "density was not checked". The block has filler cells but no metal or
  Activ fill; fill and density are left to the chip (doc/integration.rst,
  section Fill and density).
- The timing summaries runs/timing-base.rst and runs/timing-eco.rst were not
  written again: they read records 10 and 11, whose databases are identical
  to the release's.

Before the release run, ``signoff run --release`` was tried on the build
folder of records 10 and 11 (commit 5ff353e, separate ``--out``): both
passed (30 and 31 checks; the lock check had nothing to compare from that
clone). ``--release`` together with ``--record`` is refused by sign-off, so
the release target runs without ``--record``.

The hand-off Liberty models of the release are written without driving
cells on any port (commit 5447f3c); the hold constraints of the earlier
models were optimistic by up to 29 ps at the fast corner and 106 ps at the
slow one.
