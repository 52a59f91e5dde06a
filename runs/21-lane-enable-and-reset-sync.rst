Run 21: the present RTL to global route
=======================================

Run 21 takes the present RTL through the flow from synthesis: the reset synchronizers that assert on clock edges (commit d58b852) and the merge that keeps disabled lanes out of combining (commit 193bdf1). The flow scripts, constraints aside, are those of run 20. The machine had been replaced and no earlier database was left, so there was no routed database to change by an ECO, and the repairs of runs 16 to 20 on routed databases do not carry over. The run started in a clean ``build/flow`` on 8 threads, while the bench, the unit benches and the hand-off stage were written beside it on the other cores.

The functional constraints changed once before placement: ``core_rst_n`` now has the same input-delay reference as the lane resets, so that the first stages of its synchronizers, which are plain flops now, have a clocked arrival. ``signoff run --early`` on ``stitch.odb`` passes ``lock``, ``placement``, ``constrained``, ``exceptions`` and ``sdc`` with these constraints (``excerpts/21-early.txt``).

Synthesis to the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16 (RTL of commit a915528)
     - Run 21 (present RTL)
   * - synthesized cells
     - 122,174
     - 121,602
   * - setup at placement, ideal clocks (ps), failing endpoints
     - -14.4, 100
     - -9.9, 65
   * - setup after the tree (ps), failing endpoints
     - -31.6, 534 (TNS -4.5 ns)
     - -43.3, 121 (TNS -1.0 ns)
   * - hold after the tree (ps)
     - +4.1
     - -4.7 on 2 endpoints, in ``u_control``
   * - mean arrival, ``core_clk`` and ``rx_clk0`` (ps), tree stage report
     - 333.1, 238.8
     - 341.1, 184.9
   * - ``core_clk`` registers' late arrival, min, mean and max (ps), ``scripts/gate_branch_arrivals.tcl``
     - 306.1, 358.5, 397.8 (spread 91.7)
     - 332.6, 367.0, 403.0 (spread 70.4)
   * - cells after the tree (without taps), SLVT share
     - 131,316, 10.2%
     - 129,090, 11.1%

The tree's register spread on placement parasitics is 70.4 ps, within the 80 ps target on this measure for the first time since the SLVT tree; the worst endpoints are again the combine's bank registers (``excerpts/21-tree.txt``). The merge's lane enable adds one gate to the candidate compare, and no merge path is among the worst.

Global route
------------

The global-route stage routed with no overflow and took 10,081 s (2 h 48 min, against 1 h 56 min in run 16), most of it in the two timing repairs (``excerpts/21-global-route.txt``).

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 16
     - Run 21
   * - setup before repair (ps), failing endpoints
     - -147.0, 2,354
     - -95.0, 2,388
   * - hold before repair (ps)
     - not in the record
     - -143.2 on 261 ``core_clk`` endpoints, -153.8 on 120 of ``rx_clk0``
   * - after the first pass, setup and hold (ps)
     - -188.4 on 730, -42.6 on 51
     - -229.4 on 1,228, -61.8 on 1,097
   * - after the second pass, setup (ps), failing endpoints, TNS
     - -57.5, 98, -1.4 ns
     - -72.8, 1,163, -21.7 ns
   * - after the second pass, hold (ps)
     - -6.6
     - +8.2
   * - cells (without taps), SLVT share
     - 132,665, 11.6%
     - 132,074, 12.9%

Setup is worse than run 16's at this stage, by 15 ps at the worst endpoint and by fifteen times in TNS, and hold is met. The worst path runs from ``u_combine.coarse_shift[6]``, clocked at 446.2 ps, into ``u_combine.g_bank[3].stored[54]``, clocked at 344.5 ps, so about 100 ps of the clock skew lies against it, where the tree stage's latest ``core_clk`` register was clocked at 403.0 ps on placement parasitics. The next are lane 1's tag-queue entries.

The cause that the reports show is the clock wiring on the global route's estimate. Before repair, two hold paths were timed on a global route of ``cts.odb`` in a separate session with the clock paths expanded (``excerpts/21-grt-clock-probe.txt``). A leaf buffer of lane 0's reorder-buffer entry gate (``clkbuf_leaf_7_g_lane[0].u_rob.entry1_clk``) reads 169.2 ps behind a net of 59.5 fF on four pins, and a register of lane 0's receiver (``port_control[5]``) sees a clock slew of 596.5 ps and 197.9 ps of wire delay on a leaf net of ``rx_clk0`` (``clkbuf_3_2__f_rx_clk0_regs``, 8 pins, 55.9 fF). On placement parasitics after the tree, the same clocks met hold by 9 ps and more. The tree is therefore built against wires that the global route makes much slower for a few leaves, and the repairs then buffer hold on their registers and chase the setup paths that they launch. A second probe on ``cts.odb`` listed the register clock pins over 60 ps of slew at SS, first on placement parasitics and then on a global route (``excerpts/21-clock-leaf-probe.txt``). The tree already leaves 78 pins on 12 leaf nets over 60 ps on placement parasitics (worst 128.5 ps, lane 0's port registers, and the reader's ``section_slot`` registers at 116 ps). On the global route the same port registers read 597 to 608 ps, and the guides of their leaf net (``clknet_3_2__leaf_rx_clk0_regs``, 9 pins) lie mostly on M2 and M3 (111 and 59 guide boxes, against 3 on M5), although ``flow/design_setup.tcl`` asks for clock nets on M5 to M7 (``set_routing_layers -clock M5-M7``) and estimates them with M5's resistance. Why the global router did not keep that net on the clock layers has not been found. The routed repair's clock-leaf split (``flow/clock_slew.tcl``) acts only after the detailed route; keeping clock nets on their layers in the global route, and splitting the slow leaves before its repair, are the next steps, and neither has been tried.

By the rule of the project this database is not near enough to start the detailed route, and that route did not fit in the session either.

What was not done
-----------------

The detailed route, the routed repairs (``make eco``, ``make eco_grt``, ``make eco_route``, ``make eco_vt``), the fill, the GDS, the hand-off views and the sign-off run were not started: the detailed route alone took close to four hours on this design in runs 16, 17 and 19, and the second route of the routed repairs as long again, which does not fit in what was left of the session. ``make handoff`` ran only on copies of this run's ``place.odb`` and ``cts.odb`` with wires estimated from placement (``excerpts/21-handoff-trial.txt``), to try the stage; those views are not handed off.
