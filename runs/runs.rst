Runs
====

Every run below was made on this machine with the committed flow. Slack is at
the slow corner (1.08 V, 125 C) with 0.2 ns setup uncertainty and 5% derates,
ideal clocks and wire parasitics estimated from placement, except in run 05,
which has a built tree, run 08, which stopped at global route, and runs 06, 07
and 09 to 12, which are sign-off's own figures on the routed and extracted
layout. A dash is a figure that the run did not measure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - HIDDEN
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - die (um)
   * - :doc:`01-datapath-unit-timing`
     - 6570045
     - 2
     - unit synthesis
     - -1.45
     - 
     - -
     - -
     - -
     - 24,887 (datapath)
     - 
     - 
   * - :doc:`02-tie-sharing` (before sharing)
     - 6570045 with uncommitted datapath edits
     - 2
     - placement
     - +0.082
     - 0
     - -
     - -
     - -
     - 46,971
     - 770,957
     - 2170 x 1365
   * - :doc:`03-hidden-sweep`
     - 914c304
     - 1
     - placement
     - +0.273
     - 0
     - -
     - -
     - -
     - 33,924
     - 605,919
     - 2085 x 1312
   * - :doc:`03-hidden-sweep`
     - 914c304
     - 2
     - placement
     - -0.176
     - -0.379
     - -
     - -
     - -
     - 42,877
     - 740,159
     - 2158 x 1361
   * - :doc:`03-hidden-sweep`
     - 914c304
     - 3
     - placement
     - -1.093
     - -32.79
     - -
     - -
     - -
     - 53,919
     - 887,249
     - 2242 x 1410
   * - :doc:`04-placement-baseline`
     - a0c2aaa
     - 1
     - placement
     - +0.273
     - 0
     - -
     - -
     - -
     - 33,924
     - 605,919
     - 2085 x 1312
   * - :doc:`05-clock-tree-and-first-route`
     - a0c2aaa
     - 1
     - clock tree
     - -0.130
     - -8.72
     - +0.030 (fast)
     - -
     - -
     - not counted (618 hold cells added)
     - 
     - 2085 x 1312
   * - :doc:`05-clock-tree-and-first-route`
     - a0c2aaa
     - 1
     - detailed route, stopped
     - -0.931 (global route)
     - -54.3
     - -0.419 (fast)
     - 4,865
     - 2,496 after 4 iterations
     - not counted
     - 
     - 2085 x 1312
   * - :doc:`06-first-routed-pass` (sign-off)
     - 703576b
     - 1
     - GDS, whole sign-off run
     - -3.033
     - -49.0
     - +0.043 (fast)
     - 0
     - 0 router, 171,925 deck markers
     - 37,417
     - 669,223
     - 2085 x 1312
   * - :doc:`07-second-routed-pass` (sign-off)
     - 293c4ba
     - 1
     - GDS, whole sign-off run
     - +0.031
     - 0
     - +0.016 (fast)
     - 0
     - 0 router, 12 deck markers
     - 42,219
     - 736,238
     - 2083 x 1312
   * - :doc:`08-clock-tree-attempts` (stopped)
     - 293c4ba
     - 1
     - global route
     - -0.741 (global route)
     - -32.5
     - +0.017 (fast)
     - 0
     - -
     - not counted
     - 636,071 (placed)
     - 2099 x 1312
   * - :doc:`09-post-route-repair` (sign-off)
     - 293c4ba
     - 1
     - GDS, whole sign-off run
     - +0.201
     - 0
     - +0.053 (fast)
     - 0
     - 0 router, 0 deck markers
     - 41,264
     - 714,612
     - 2099 x 1312
   * - :doc:`10-clock-slew-and-signoff` (sign-off, PASS)
     - 293c4ba
     - 1
     - GDS, whole sign-off run
     - +0.201
     - 0
     - +0.064 (fast)
     - 0
     - 0 router, 0 deck markers
     - 41,264
     - 714,678
     - 2099 x 1312
   * - :doc:`11-eco` (ECO revision, sign-off, PASS)
     - 293c4ba
     - 1
     - ECO on the routed base, whole sign-off run
     - +0.201
     - 0
     - +0.058 (fast, 60 ps uncertainty)
     - 0
     - 0 router, 0 deck markers
     - 41,390
     - 716,570
     - 2099 x 1312
   * - :doc:`12-release-1.0` (both revisions, release bars, PASS)
     - 293c4ba
     - 1
     - empty build folder to GDS, ECO, both sign-off runs
     - +0.201
     - 0
     - +0.064 / +0.058 (fast)
     - 0
     - 0 router, 0 deck markers
     - 41,264 / 41,390
     - 714,678 / 716,570
     - 2099 x 1312
   * - :doc:`13-power-breakdown` (analysis of record 12's databases)
     - 293c4ba
     - 1
     - no flow run
     - -
     - -
     - -
     - -
     - -
     - 38,354 counted with power
     - -
     - 2099 x 1312
   * - :doc:`14-power-recovery-first-pass` (run p11b, partial sign-off)
     - 293c4ba
     - 1
     - final, partial sign-off (power, slack, clocks, electrical)
     - -0.410
     - -1.721
     - -0.044 (slow) / -0.019 (fast)
     - 0
     - 0 router
     - 40,231 without fill
     - -
     - 2099 x 1312
   * - :doc:`15-balanced-tree` (runs p12 and p14, sign-off of the base)
     - 293c4ba
     - 1
     - final, ``make signoff`` (base); ECO of p14 repeated
     - +0.129
     - 0
     - +0.043 (fast, p14) / -0.005 (fast, p12)
     - 0
     - 0 router, 0 deck markers
     - 40,062 (p14)
     - 681,957 (p14)
     - 2099 x 1312
   * - :doc:`16-skew-trim-and-recording` (run p16 and the recording run, sign-off of both revisions)
     - 293c4ba
     - 1
     - final and ECO, ``make signoff`` (SIGNOFF PASS of both)
     - +0.229
     - 0
     - +0.037 (fast)
     - 0
     - 0 router, 0 deck markers
     - 40,043
     - 681,668
     - 2099 x 1312
   * - :doc:`17-kit-views` (runs r1 and p18 on the kit's cell views, partial sign-off of the base)
     - 293c4ba
     - 1
     - final (p18, stages by hand); ECO of p18
     - +0.124
     - 0
     - +0.043 (fast)
     - 0
     - 0 router
     - 41,970 without fill
     - -
     - 2099 x 1312
   * - :doc:`18-mended-rtl-and-recording` (trials t5 to t9 on rec6's post-route database, recording run rec7, sign-off of both revisions)
     - 4be4a49
     - 1
     - final and ECO, ``make signoff`` (SIGNOFF PASS of both)
     - +0.035
     - 0
     - +0.038 (fast)
     - 0
     - 0 router, 0 deck markers
     - 41,950
     - 709,303
     - 2099 x 1312
