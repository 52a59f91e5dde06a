r02: first placement
====================

The rebuilt combine and 4 section tags gave 116,676 synthesized cells (20,529 scan flops after the swap, 80 synchronizer flops kept plain). The floorplan took a die of 199.8 by 279.72 um at 51.87% utilization, and the run went through global placement, repair and detailed placement with the entry checks fatal.

.. code-block:: text

   group          WNS (ps)     TNS (ps)   failing
   core_clk         -24.97       -337.2        69
   rx_clk0         1272.53          0.0         0
   path delay       458.24          0.0         0

The worst core paths all end in the combine's product banks (``u_combine.g_bank[*].stored``) and start at the coarse exponent shift register, 15 logic levels with four placement buffers. They miss by 25 ps, within the 47 ps (5% of the period) that this stage allows. The merge loop is met with little margin: 2.2 ps from the queue heads to the compare registers and 10.1 ps from compare to decide. The latency path stages have 3 ps (parser to tag queue) to 681 ps of slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 268 s
     - 0.8 GB
   * - global placement
     - about 21 min
     - 2.8 GB
   * - repair
     - 234 s
     - 1.5 GB
   * - detailed placement
     - 135 s
     - 3.0 GB

Not yet run: clock tree synthesis, hold at the fast corner, routing, and anything after. The picture ``doc/figures/place.png`` comes from this run.
