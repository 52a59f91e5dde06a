Run 08: clock-gate enable changes, mapping target and the derived grid
======================================================================

Run 08 took the RTL of commit 6290438 from synthesis to global routing, with the flow of that commit. Against run 07 it has the merge compare registered ahead of the emit gate, tag-queue gates enabled without a key compare, the counters' high half written back a cycle later, a mapping target of 850 ps in place of 941 ps, and the grid that the specification derives (M5 straps at 2.7 um, M8 and M9 straps 2.0 um wide at 10.8 um). It ran on 6 threads beside the sign-off checks of run 07, and global routing ran without repair (``GRT_REPAIR=0``) as in run 07. The scan_in buffers of the stitching stage came after this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - synthesized cells
     - 116,676
     - 120,387
   * - die (um)
     - 199.8 x 279.72
     - 201.15 x 281.61
   * - setup WNS at placement, ideal clocks (ps)
     - -5.3 (run 05)
     - -7.3
   * - setup WNS and TNS after the tree (ps)
     - -88.2, -70,381
     - -50.3, -8,225
   * - failing endpoints after the tree
     - 2,451
     - 640
   * - hold WNS at FF after the tree (ps)
     - +1.6
     - -2.3 (4 endpoints)
   * - hold buffers
     - 9
     - 1,124
   * - global route overflow
     - 0
     - 0
   * - setup WNS and TNS at global route (ps)
     - -161.0, -212,397
     - -125.5, -65,050
   * - hold WNS at FF at global route (ps)
     - -17.3
     - -12.6
   * - cells after the tree
     - 122,344
     - 124,994
   * - core_clk mean arrival after the tree (ps)
     - 397.6
     - 372.6

The enable and counter changes took the merge gate, the tag-queue gates and the counters out of the worst paths. At global route the worst endpoints are now ``u_egress.output_beat`` (-125.5 ps), which run 07 did not reach with its earlier misses. Hold needed 1,124 buffers after the tree, against 9 in run 07, and the cause was not read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 338
     - 0.7
   * - scan, floorplan, power grid
     - 19, 23, 118
     - 0.9, 0.7, 2.5
   * - global placement
     - 1,570
     - 2.9
   * - repair and detailed placement
     - 179, 172
     - 1.5, 3.1
   * - scan stitching
     - 136
     - 2.8
   * - clock tree and repair
     - 1,813
     - 4.7
   * - global route
     - 469
     - 4.0

Not done in this run: repair at global route, detailed routing, GDS and sign-off.
