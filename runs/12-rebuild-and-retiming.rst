Runs 12 to 15: rebuild from synthesis, the egress select and the combine's clock gates
========================================================================================

The databases of runs 07 to 11 were lost with the machine that held them, so every run below starts again from synthesis. Each ran with ``make`` to the global route, on 7 or 8 threads, two side by side. The stages up to the tree are the flow's as committed before these runs, with the changes that each run names.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow changes
   * - 12
     - frozen (commit 6290438)
     - tree: ``repair_design`` with a 20% slew margin; global route: ``repair_design`` ahead of the timing repair
   * - 13
     - egress select copies (commit a458c2b)
     - as run 12, and setup margins of 40 ps at placement and 20 ps after the tree
   * - 14
     - and the combine's registers on the clocks of their stages (commit a915528)
     - as run 13 without the placement margin, and a fanout limit of 40 for the placement repair
   * - 15
     - as run 14
     - as run 14 without the fanout limit and without the setup margin after the tree, from run 14's global placement, and the global-route repair run twice (the flow of commit daa3a38)

Run 12: where the frozen RTL loses its slack
---------------------------------------------

With ideal clocks the placement repair left the combine's three pipeline stages within a few picoseconds of the period: the products at -7.3 ps, the sum stage into ``latest_differences`` at -3.0 ps, the bank registers at +1.0 ps and the output stage at +1.5 ps. The tree then took the combine's gated branches apart. ``scripts/gate_branch_arrivals.tcl`` on the tree stage's database gives the clock arrival of the registers behind each clock gate at SS, on placement parasitics:

.. code-block:: text

   gate (registers)                     gate    registers: min   mean    max (ps)
   u_combine.u_difference_gate  (36)   307.1              390.8  391.9  393.2
   u_combine.g_bank[0..3]      (168)   282.6              390.7  397.0  403.5
   u_combine.u_output_gate     (220)   274.2              391.8  396.6  402.2
   u_combine.u_product_gate    (528)   252.7              398.5  405.9  414.0
   u_combine.u_fine_gate         (8)   318.6              405.5  406.9  407.6
   u_combine.u_gain_gate       (100)   293.8              401.3  414.7  429.5
   u_combine.u_coarse_gate      (24)   333.5              419.4  421.1  422.6
   every core_clk register   (17,657)                     350.2  402.6  439.6
   registers behind no gate   (3,623)                     350.2  394.1  415.7

The small branches hang on the tree late: the builder sets their gates deeper to match the shorter subtree below them, and the subtree with its gate then takes longer than allowed for. The coarse exponent registers (24) launch at 421 ps into ``latest_differences`` at 392 ps, and the gains (100) at up to 430 ps into the products at 398 ps. After the tree, setup was -48.1 ps on 105 endpoints, all of the worst in ``latest_differences``; run 11 had the same pair 93 ps apart once routed.

At global route, before repair, setup was -157.7 ps on 1,854 endpoints, the worst again the egress beat register behind the read pointer's select, and 682 pins were over the slew limit, nearly all on placement buffers of 65 to 118 loads: the egress read pointer, the gain-table read select in the control unit and the reorder buffers' write pointers. The run was stopped during its global-route repair, to free its threads for run 14.

Run 13: the egress select, and setup margins
---------------------------------------------

The egress now keeps a copy of the read pointer and of the word offset for each 16 bits of the payload (commit a458c2b). In run 13 the egress left the list of failing paths at every stage. The setup margins did not help: with a margin of 40 ps the placement repair stopped at -76.9 ps on ``u_combine.g_bank[*].stored[110]``, a path of 27 cells from the coarse exponent through the sum to the overflow flag, where run 12's repair had ended at +0.1 ps; after the tree it stopped at -131.3 ps on the same path. The margin was taken out of the placement repair. Whether the margin or the new netlist's mapping of that path caused the stop was not separated: synthesis is flat, so a change in one unit moves the mapping of the others.

Global routing with repair took 29 minutes. The electrical repair ahead of the timing repair found 32 nets over the slew limit and buffered them (40 buffers), against 682 in run 12, so the repair at global route is cheap once the egress select is split. Hold at FF was -22.2 ps before the repair and -31.7 ps on 45 endpoints after it, on ``SI`` pins of the egress output register's chain, although both hold repairs had ended with no violation: the legalization and the incremental route after the repair moved them.

Runs 14 and 15: the combine's clock gates
------------------------------------------

The coarse exponent now loads on the clock of the difference registers that end its stage, and the gains and the fine exponent on the clock of the products (commit a915528). Run 14 also limited fanout to 40 in the placement repair, to keep the select buffers local. That repair started from -472.1 ps with 2,913 buffers on 1,009 nets and ended at -22.9 ps on 217 endpoints, all in the products; run 15, the same global placement without the limit, started from -233.6 ps with 1,763 buffers and ended at -14.4 ps on 100.

.. list-table::
   :header-rows: 1

   * - After the tree (SS setup, FF hold, placement parasitics)
     - Run 12
     - Run 14
     - Run 15
   * - setup WNS (ps), failing endpoints
     - -48.1, 105
     - -61.3, 597
     - -37.7, 288
   * - hold WNS (ps)
     - -0.4
     - +3.1
     - +3.1
   * - worst endpoints
     - ``latest_differences``
     - a scan input behind 41 buffers, then ``g_bank[*].stored[26]``
     - ``g_bank[*].stored[26]``, then ``products``
   * - mean arrival, ``core_clk`` and ``rx_clk0`` (ps)
     - 373.5, 168.7
     - 388.5, 271.9
     - 388.5, 271.8
   * - cells (without taps)
     - 125,288
     - 132,788
     - 131,531

``latest_differences`` has left the worst paths. In run 14 the setup repair after the tree, with its 20 ps margin, strung 41 buffers (``rebuffer*``) from ``u_combine.coarse_shift[0]`` to the scan input of ``coarse_shift[1]``, to take that load off the register's critical output, and left the scan path itself at -61.3 ps; run 15's tree stage, without the margin, has no such chain. The worst paths of run 15 now run from the coarse exponent (401 ps) into the bank registers, whose gates are clocked about 60 ps earlier, so the bank branches are the next pair to bring together. The lane trees' mean arrival rose from about 160 ps to 210 to 270 ps with the new global placement, still within 350 ps; it was not traced further.

Global route of run 14
~~~~~~~~~~~~~~~~~~~~~~~

Before repair, setup was -275.2 ps on 2,131 endpoints and hold -14.1 ps, the worst on a reorder buffer's read register behind one net of 880 ps slew; the electrical repair found 62 nets over the slew limit. The timing repair ended at -56.9 ps in its own view (77 endpoints, the bank registers again). After legalization and the incremental route, the same database read -376.8 ps on 680 endpoints, and hold -39.5 ps on 125, the worst on parser paths from the lane reset's core-side register, through a ``BUFx2`` left driving 59.7 fF and a ``NAND2x1`` of 478 ps. The nets that the repair adds or changes carry placement estimates until they are routed, and a few came out of the incremental route far longer. ``flow/global_route.tcl`` now runs the whole repair a second time on the new routes.

That second pass was tried on run 14's database in a session of its own, with the procedure of the committed script (``excerpts/14-second-repair-pass.txt``). The electrical repair found 30 nets over the slew limit and the timing repair ended at -69.2 ps in its own view; after legalization and the incremental route, setup read -72.2 ps on 702 endpoints and hold +10.0 ps, so the routed result now agrees with the repair's view within 3 ps. The worst paths are the combine's bank registers and lane 2's tag-queue entries. The pass took 42 minutes on 7 threads, most of it in the timing repair.

Global route of run 15
~~~~~~~~~~~~~~~~~~~~~~~

Run 15 ran the committed global-route stage with both repair passes. Before repair, setup was -95.3 ps on 2,342 endpoints and hold -6.8 ps on 9, the best start of any run at this stage (run 12: -157.7 ps, run 10: -140.8 ps). The first pass buffered 90 nets over the slew limit, ended its timing repair at -51.6 ps in its own view (134 endpoints, the bank registers) and added 350 hold buffers; once the changed nets were routed, setup read -303.3 ps on 704 endpoints and hold -102.9 ps on 303, the same loss as in run 14. The second pass buffered 37 nets, ended at -54.0 ps in its own view and added 397 hold buffers, and after its incremental route setup read -55.0 ps on 404 endpoints (TNS -4.7 ns) and hold +0.4 ps with no failing endpoint (``excerpts/15-global-route.txt``). The worst paths are the coarse exponent's into the combine's bank registers (-55.0 ps) and into ``latest_differences`` (-41.5 ps): the bank branches are the next pair to bring onto one clock, and the sum stage itself has no slack to spare. That is not near enough to start the detailed route, which takes close to three hours and the whole machine. The stage took 115 minutes, two thirds of it in the two timing repairs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (s)
     - Run 13 (s)
     - Run 14 (s)
     - Run 15 (s)
     - Peak memory (GB)
   * - synthesis
     - 271
     - 289
     - 243
     - run 14's
     - 0.8
   * - scan, floorplan, power grid
     - 15, 18, 118
     - 13, 18, 111
     - 12, 20, 101
     - run 14's
     - 0.9, 0.7, 2.5
   * - global placement
     - 1,586
     - 1,432
     - 1,441
     - run 14's
     - 2.9
   * - port buffers and repair
     - 145
     - 447
     - 527
     - 464
     - 1.5
   * - detailed placement
     - 165
     - 175
     - 180
     - 190
     - 3.2
   * - stitching
     - 134
     - 140
     - 138
     - 142
     - 2.8
   * - clock tree and repair
     - 3,241
     - 1,112
     - 2,901
     - 3,609
     - 5.0
   * - global route and repair
     - stopped
     - 1,726
     - 3,838
     - 6,905
     - 6.6

Runs 12 to 14 ran beside each other on 7 and 8 threads, and run 15 on 8 beside run 14 and the testbench builds, so the times are those of a shared machine.
