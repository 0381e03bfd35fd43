Cell counts for HIDDEN 1, 2 and 3
=================================

HIDDEN, the number of hidden channels per phase, sets the size of the
interpolation network. The whole flow ran through placement at each value on
the RTL of commit 914c304, with 4 threads each.

======= ============ ============ ============ ========= ======== =========
HIDDEN  synthesized  flip-flops   placed cells buffers   WNS (ns) TNS (ns)
======= ============ ============ ============ ========= ======== =========
1       29,306       5,536        33,924       3,118     +0.273   0
2       34,712       6,383        42,877       6,526     -0.176   -0.379
3       42,125       7,227        53,919       9,979     -1.093   -32.79
======= ============ ============ ============ ========= ======== =========

Synthesized counts include the 12 SRAMs and 42 buffers and ties; placed counts
include the port, repair and tie cells. The planned size is about 31,000
cells, and HIDDEN 1 comes nearest (33,924, 9% over). The statement of work
accepts one to three channels with throughput unchanged, so HIDDEN is set to
1 in the RTL, the Makefile, the reference model's cases and the bench.

HIDDEN 2 and 3 also miss timing at placement. At HIDDEN 2 the worst
endpoints are an interpolation partial sum (``u_interp.group_sum[0][7]``,
-0.176 ns) and the variance (``u_dolp.variance[7]``, -0.163 ns); at HIDDEN 3
the variance stage misses by 1.09 ns, on a die 8% wider. These paths were not
studied further, since HIDDEN 1 was chosen on size. Nothing was changed to
reach a size.
