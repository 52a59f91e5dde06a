Run 22: the clock leaf split and the later gated-branch clocks before the detailed route
==========================================================================================

Run 22 continues run 21 (the present RTL, commits d58b852 and 193bdf1) from its ``global_route.odb``. Run 21 had stopped there with ``core_clk`` setup at -72.8 ps on 1,163 endpoints at SS on the global route's estimate, with clock leaf nets that the global route made much slower than the tree had seen them.

The cause of the slow leaves
----------------------------

``flow/design_setup.tcl`` asks for clock nets on M5 to M7 (``set_routing_layers -clock M5-M7``) and estimates them with M5's resistance (``set_wire_rc -clock -layer M5``). The global router, as installed, takes the clock layer range only for a clock net that drives no register clock pin (its ``isNonLeafClock``, read in the OpenROAD sources), and the parasitic estimate takes the clock wire values under the same rule. Every leaf net of the tree is therefore routed on the signal layers, M2 to M7, and estimated as a signal net, as the guides of run 21's slowest leaf (111 guide boxes on M2 and 59 on M3) showed. The tree builder's sink clusters left some leaves with registers 40 um and more from their driver, lane 0's port registers among them, and on M2 and M3 those leaves are slow. No setting of the router moves leaf nets to the clock layers; the leaves are cut instead.

The stage
---------

``flow/eco_grt.tcl``, the second pass of the routed repair since run 19, now runs as a flow stage of its own before the detailed route, ``make grt_repair`` (``GRT_STAGE=grt_repair``), on the global route stage's database. It routes every net globally again, splits each clock leaf net with a register clock pin over 52 ps at SS into two groups, each driven by the leaf driver or by a copy of it at the group's centre (``flow/clock_slew.tcl``), in up to two rounds; then, with ``ECO_USEFUL_SKEW=1`` (the default), clocks later those gated branches whose registers miss setup and whose launched paths have slack, no later than the latest ``core_clk`` register was clocked (``flow/useful_skew.tcl``, as the routed repair of runs 17 and 19 did); then repairs slew and capacitance, setup and hold on the new route's estimate in two rounds, each followed by legalization of the changed cells alone and an incremental global route. ``flow/detail_route.tcl`` reads its ``grt_repair.odb``.

The stage ran on 8 threads alone on the machine but for the sign-off command's function checks (6 cores), in 2,551 s at 6.7 GB (``excerpts/22-grt-repair.txt``). Two earlier starts were stopped or failed: the first, without the later branch clocks, was stopped in its setup repair once its report showed that the worst paths launched from registers clocked 83 ps after the registers that captured them, which no repair of the data path mends; the second stopped with EST-0104 (inconsistent parasitics state) at its first ``insert_buffer`` after the split, which an estimate on placement ahead of the global route's estimate cured, as in the repair that follows.

.. list-table::
   :header-rows: 1

   * - Step (global route's estimate)
     - Setup at SS (ps), failing endpoints, TNS
     - Hold at FF (ps), failing endpoints
     - Register clock pins over 52 ps at SS (worst)
   * - new global route of run 21's database, no overflow
     - -69.7, 1,366, -22.6 ns
     - -50.5, 33
     - 140 (131.6 ps)
   * - after the first split (24 nets)
     - -69.7, 1,361, -22.7 ns
     - -55.9, 49
     - 4 (62.6 ps)
   * - after the second split (3 nets)
     - -69.7, 1,361, -22.7 ns
     - -55.9, 53
     - 1 (54.4 ps)
   * - after the later clocks of 9 gated branches
     - -66.6, 1,259, -20.6 ns
     - -55.9, 122
     - 1
   * - after the first repair
     - -37.7, 206, -1.6 ns
     - +5.0, 0
     - 1
   * - after the second repair
     - -28.6, 49, -0.31 ns
     - +5.0, 0 (every clock)
     - 1

The nine branches are the four bank gates of the combine (46 to 57 ps later), its output gate, lane 0's reorder-buffer entry 0 gate and three counter gates of ``u_control``. The worst remaining paths end in the combine's ``latest_differences`` and bank registers. The stage ends with 132,663 cells and 9,477 taps, 19,656.7 um2 of standard cells and 13.4% SLVT, and one pin over its slew limit on this estimate.

The sign-off command's function checks on the present RTL
---------------------------------------------------------

Beside the stage, ``signoff run signoff/guava_ulc.toml --only lock,design,bench,coverage,mutants -j 6`` ran on the checkout of commit 2d03059 (``excerpts/22-function.txt``): all five pass, with ``bench_prb_cycles`` 7.99, ``bench_latency_cycles`` 24, 99.17% of lines and 97.99% of branches covered, 27 of 30 mutants caught (90%) and 20 of 20 in control logic. The three survivors are the three of the RTL of commit a915528, which ``make unit-mutants`` shows caught by a unit bench or proved equivalent (``doc/verification.rst``, Mutants).

The detailed route
------------------

``make route FLOW_THREADS=12`` (``flow/detail_route.tcl``, jemalloc) routed ``grt_repair.odb`` alone on the machine and ended with no violation after five iterations and three further passes (56,963 violations after the first iteration, then 10,576, 8,691, 350, 20, 5, 5 and 0), in 2 h 39 min of routing and 9,802 s for the stage, at a peak of 46.3 GB resident by ``/usr/bin/time`` (45.2 GB in the router's own count) (``excerpts/22-route.txt``). On 8 threads run 16's route had taken 3 h 40 min at 45.3 GB: the four longest iterations took 34.6, 47.6, 38.4 and 29.7 minutes here against 43.1, 66.7, 58.5 and 35.3 there, so twelve threads cut the time by a quarter at the same memory, which the router spends in batches whatever the thread count.

The fill and the GDS
--------------------

``make gds FINISH_FROM=route`` filled the route as it came out, with no repair on routed parasitics, in 652 s, and wrote the GDS in 15 s (``excerpts/22-final.txt``). On the flow's extraction with the platform's rules, ``core_clk`` misses setup at SS by 38.95 ps on 493 endpoints (TNS -5.4 ns), against -28.6 ps on 49 on the global route's estimate, and hold at FF is met on every clock (+1.4 ps on ``core_clk``). The worst endpoints are the tag entries of lane 2's reorder buffer (entry 2) and one answer register of ``u_control``, no longer the combine's banks. Run 16's route of the RTL of commit a915528 had read -66.8 ps on 482 endpoints and -1.1 ps of hold at the same point. The mean ``core_clk`` arrival at the registers at SS is 344.1 ps, within the 350 ps target.

The hand-off views
------------------

``make handoff FINISH_FROM=route`` wrote the GDS, the abstract LEF, Liberty models at SS and at FF (each from a session with its own corner alone, from constraints without ``set_driving_cell``), the netlist, the SPEF, the SDC and the pin order from this run's final database, and its check passed: 495 signal ports in the abstract, both models and the pin order, and 328 delays compared, FF at most 0.83 of SS; ``make handoff_bad`` stopped on each of its five planted faults (``excerpts/22-handoff.txt``). The database misses setup and has not been through the sign-off command, so these views are not handed off.

The README's layout picture (``doc/figures/route.png``) is drawn from this run's ``final.odb`` by ``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``.

The routed repair, first and second pass
----------------------------------------

``make eco_grt FLOW_THREADS=4`` ran both passes of the routed repair on this route, beside the sign-off run below (``excerpts/22-eco.txt``). The first pass (``flow/eco.tcl``, 814 s, 7.5 GB) started from the same -38.95 ps on 493 endpoints in the flow's extraction, clocked no gated branch later (the branches that the stage before the route had delayed left no allowance), split one clock leaf net, repaired 88 slew misses and 485 setup endpoints, and left 800 nets to route again. The second pass (``flow/eco_grt.tcl``, 2,168 s, 6.9 GB) took every wire off, routed every net globally with no overflow, split nine clock leaf nets and repaired in two rounds: on the new global route's estimate it reads setup -40.7 ps on 34 endpoints at SS (TNS -0.58 ns, from -321.6 ps on 625 before its repair, where a fresh route had made one net of lane 0's parser 740 ps slow), hold +5.05 ps at FF on every clock, no register clock pin over 52 ps and no pin over its slew limit. The worst paths again run from the combine's ``coarse_keep`` registers, clocked at 422 ps, into its bank registers. Its ``eco_grt.odb`` is the input of ``make eco_route``, the detailed route of every net from these guides, which has not run.

What was not done
-----------------

The routed repair's detailed route (``make eco_route``, about 2 h 40 min on 12 threads), its VT swaps (``make eco_vt``), their fill and GDS, and a whole sign-off run on that GDS have not run, for want of time in the session. The setup misses are the next work; on run 16's route the routed repair and its second route took -66.8 ps to -23.7 ps, and run 20's VT swaps to +0.9 ps.

Sign-off run on this GDS
------------------------

``signoff run`` with every check but ``bench``, ``coverage``, ``mutants``, ``goals`` and ``record`` ran on this run's GDS (route as it came out, before the routed repair), on 10 cores, in 5,011 s (``excerpts/22-signoff.txt``). It ended SIGNOFF FAIL on ``slack`` and ``gatesim``, with ``electrical`` open. ``slack``: setup in func at SS -38.954 ps on 493 endpoints (TNS 5.397 ns), as the flow's extraction reads; every hold item and every other mode and corner passes. ``electrical``: 32 pins over the 0.32 ns slew limit at SS, 39 at TT, 81 at FF. ``gatesim`` fails all 24 items, on the synthesized and the final netlist alike: from a random start (seed 1) and from all ones, the bench reports ``m_axis_tvalid`` high while ``core_rst_n`` is low at 1.412 ns. The reset synchronizers now assert on clock edges (commit d58b852), so the egress output register, from an arbitrary start, holds its value until the synchronized reset reaches it a few ``core_clk`` edges into the reset, and the bench's check of the output during reset fires at once. This is a conflict between the fix and the bench's reset rule (or the interface chapter's reset text) that has not been resolved; it is a listed miss. ``drc``, ``lvs``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``, ``power``, ``ir``, ``placement``, ``grid``, ``macros``, ``parasitics``, ``corners``, ``size``, ``design`` and ``lock`` pass.
