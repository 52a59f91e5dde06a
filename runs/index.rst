Runs
====

Each run takes the full design through the flow in ``flow/``. Setup slack is for ``core_clk`` at the slow corner (SS, 5% derates, uncertainties), with ideal clocks up to placement and the built tree after it. Hold is at the fast corner. Area is standard-cell area without the macros and taps. Every figure rests on the typical-only ``fakeram_256x128`` model and is an estimate. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Cells
   * - :doc:`00-first-synthesis`
     - synthesis, size decision
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - 137,204
   * - :doc:`01-lane-reset-constraint`
     - global placement entry check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - 137,204
   * - :doc:`02-placement-repair`
     - repair before legalization
     - -34.0
     - -1,404
     - not timed
     - not run
     - not run
     - not measured
     - 121,856
   * - :doc:`03-first-placement`
     - detailed placement
     - -25.0
     - -337
     - not timed
     - not run
     - not run
     - 17,531
     - 117,304
   * - :doc:`04-macro-clock`
     - clock tree, legalization failed
     - -70.8
     - -2,232
     - -142.1 before repair
     - not run
     - not run
     - not measured
     - not measured
   * - :doc:`05-tree-and-global-route`
     - global route
     - -109.7
     - -89,720
     - -7.3
     - 0
     - not run
     - 18,575
     - 124,060
   * - :doc:`06-tree-settings`
     - clock tree; global route stopped (GRT-0229)
     - -60.9
     - -3,254
     - -2.5
     - stopped
     - not run
     - not measured
     - not measured
   * - :doc:`07-scan-and-route`
     - routed, filled, GDS (no repair after the tree)
     - -211.3
     - -202,544
     - -23.4
     - 0
     - 0
     - 18,480
     - 122,344
   * - :doc:`08-rtl-timing`
     - global route (no repair)
     - -125.5
     - -65,050
     - -12.6
     - 0
     - not run
     - 18,698
     - 124,994
   * - :doc:`09-tree-and-route-repair` (run 09)
     - global route with repair
     - -75.4
     - -10,667
     - -1.8
     - 0
     - not run
     - 18,795
     - 125,842
   * - :doc:`09-tree-and-route-repair` (run 10)
     - global route with repair
     - -94.0
     - -12,859
     - -5.1
     - 0
     - not run
     - 18,805
     - 125,877
   * - :doc:`11-route-and-eco`
     - routed, filled, GDS; routed ECO repaired, its route stopped (memory)
     - -104.5
     - -23,724
     - -3.0
     - 0
     - 0
     - 18,805
     - 125,877
   * - :doc:`12-rebuild-and-retiming` (run 12)
     - global route, stopped in its repair
     - -157.7 before repair (-48.1 after the tree)
     - -42,184
     - -8.5 before repair
     - 0
     - not run
     - 18,749 after the tree
     - 125,288 after the tree
   * - :doc:`12-rebuild-and-retiming` (run 13)
     - global route with repair
     - -148.7
     - -64,400
     - -31.7
     - 0
     - not run
     - 19,103
     - 128,834
   * - :doc:`12-rebuild-and-retiming` (run 14)
     - global route with one repair pass
     - -376.8 (-56.9 in the repair's view)
     - -15,944
     - -39.5
     - 0
     - not run
     - 19,722
     - 133,780
   * - :doc:`12-rebuild-and-retiming` (run 14, second pass)
     - global route, second repair pass in a session of its own
     - -72.2
     - -14,056
     - +10.0
     - 0
     - not run
     - not measured
     - not measured
   * - :doc:`12-rebuild-and-retiming` (run 15)
     - global route with two repair passes
     - -55.0 (-95.3 before repair, -37.7 after the tree)
     - -4,704
     - +0.4
     - 0
     - not run
     - 19,789
     - 133,562
   * - :doc:`16-slvt-clock-tree`
     - global route with two repair passes
     - -57.5 (-147.0 before repair, -31.6 after the tree)
     - -1,417
     - -6.6
     - 0
     - not run
     - 19,697
     - 132,665
   * - :doc:`16-slvt-clock-tree` (routed)
     - detailed route, filled, GDS, with no repair on routed parasitics; whole sign-off run
     - -66.8
     - -4,796
     - -1.1
     - 0
     - 0 (router; sign-off ``drc`` passes in 122 of 609 windows)
     - 19,697
     - 132,665
   * - :doc:`17-routed-repair`
     - repair on run 16's routed database (clock slew split by a new stage, useful skew), detailed route again, filled, GDS
     - -67.7
     - -1,758
     - -21.0
     - 0
     - 0 (router)
     - 19,710
     - 132,739
   * - :doc:`19-second-pass`
     - repair on run 16's routed database in two passes, the second on a new global route of every net, routed again from its guides and extracted (its estimate before the route: -26.7 ps, TNS -262 ps, hold +5.0 ps)
     - -23.7
     - -1,069
     - +2.7
     - 0
     - 0 (router)
     - 19,794
     - 133,274
   * - :doc:`20-vt-swap`
     - VT swaps on run 19's routed database, every wire kept, filled, GDS; figures in the flow's extraction, and sign-off ``slack`` passes in both modes at every corner (+0.9 ps, +2.7 ps)
     - +0.9
     - 0
     - +2.7
     - 0
     - 0 (router, run 19)
     - 19,794
     - 133,274
   * - :doc:`21-lane-enable-and-reset-sync`
     - the present RTL (reset synchronizers on clock edges, disabled lanes kept out of combining) from synthesis to global route with two repair passes
     - -72.8 (-95.0 before repair, -43.3 after the tree)
     - -21,684
     - +8.2
     - 0
     - not run
     - 19,571
     - 132,074
   * - :doc:`22-grt-repair`
     - run 21's global route routed globally again, clock leaf split in two rounds, nine gated branches clocked later, two repair rounds (stage ``grt_repair``: -28.6 ps on 49 endpoints, TNS -312 ps, hold +5.0 ps on its estimate), routed, filled as routed, GDS; figures in the flow's extraction
     - -38.95
     - -5,397
     - +1.4
     - 0
     - 0 (router)
     - 19,657
     - 132,663
