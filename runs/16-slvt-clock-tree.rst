Run 16: SLVT clock buffers and clock gates
==========================================

Run 16 takes the present RTL (commit a915528) through the flow of commit d0bb794, whose tree stage differs from run 15's in two ways: every ``ICGx1`` clock gate is swapped to its SLVT cell before the tree is built, and the tree builder uses SLVT buffers (root ``BUFx16f``, list ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``). The machine that held runs 12 to 15 was replaced before this run, and their databases went with it, so run 16 starts again from synthesis, with ``make`` on 8 threads, in ``build/flowF``.

Why the tree changed
--------------------

Run 15's worst paths at global route ran from the combine's product registers into the bank registers of lane 2, with the products clocked about 98 ps after the banks (446.7 ps against 348.4 ps at SS). ``scripts/cts_trial.tcl`` builds the tree of ``flow/cts.tcl`` on a stitched database and prints the registers' late clock arrival at SS on placement parasitics, by clock, by distance from the port and by clock gate, and writes nothing. On run 15's stitched database, for the ``core_clk`` registers:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Clock gates
     - Mean (ps)
     - Spread (ps)
     - Min (ps)
     - Max (ps)
   * - LVT
     - LVT
     - 421.9
     - 128.3
     - 352.2
     - 480.5
   * - SLVT
     - LVT
     - 374.4
     - 100.8
     - not recorded
     - not recorded
   * - SLVT
     - SLVT
     - 361.4
     - 91.6
     - 308.6
     - 400.2

The mean arrival does not grow with distance from the port: the spread lies between gated branches and within them, and most of it is the delay of the clock gates and of the small buffers under them. With SLVT buffers and gates the combine's product registers sit about 25 ps after lane 2's bank registers instead of about 100 ps. These arrivals are the trial's measure (late arrival at each register's clock pin, averaged); the tree stage's own report of run 15 read 388.5 ps for the same tree on its repaired database.

Through placement
-----------------

Every stage up to stitching repeated run 15 exactly at the same thread count: placement read -14.39 ps of setup with ideal clocks on 100 endpoints, as run 15 did (-14.4 ps on 100), with 125,054 cells and 9,477 taps (``place_timing.txt``).

After the tree
--------------

The tree stage took 59 minutes (``excerpts/16-tree.txt``). Beside run 15, at SS setup and FF hold on placement parasitics:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 15 (LVT tree)
     - Run 16 (SLVT tree)
   * - setup WNS (ps), failing endpoints
     - -37.7, 288
     - -31.6, 534 (TNS -4.5 ns)
   * - hold WNS (ps)
     - +3.1
     - +4.1
   * - mean arrival, ``core_clk`` and ``rx_clk0`` (ps), tree stage report
     - 388.5, 271.8
     - 333.1, 238.8
   * - ``core_clk`` registers' late arrival, min, mean and max (ps), ``scripts/gate_branch_arrivals.tcl``
     - not run on run 15's tree; the trial gave 352.2, 421.9, 480.5
     - 306.1, 358.5, 397.8
   * - cells (without taps), SLVT share
     - 131,531, not recorded
     - 131,316, 10.2%

The tree came out as the trial said: 91.7 ps of spread at the registers against the trial's 91.6 ps, and the stage's own mean 55 ps lower than run 15's, now within the 350 ps of insertion delay on placement parasitics. The 80 ps skew target is still missed on this measure. The timing repair after the tree started from -136.1 ps and ended at -33.4 ps in its own view.

The worst endpoint is the same as in run 15, ``u_combine.g_bank[2].stored[26]``, from ``coarse_keep[0]``: launched at 356.3 ps and captured at 294.3 ps with the early derate, which is still about 60 ps against the path. By clock gate, the bank registers of lane 2 are the earliest of the combine (mean 344.9 ps) and those of lanes 0, 1 and 3 the latest (368.1 to 371.3 ps), with the difference registers at 361.4 ps and the products at 366.6 ps. In run 15's worst path at global route the product register was clocked 98 ps after lane 2's bank register; here the two branches' means are 22 ps apart, as the trial gave (about 25 ps).

The second group of failing endpoints is new at the top: lane 3's tag-queue entry 1, from the parser's ``frame_id``, at -30.8 ps. Its path passes a hold buffer (``HB4xp67``, 68.9 ps) that the hold repair put on ``frame_id[1]``'s output, which also feeds a short path, and a ``BUFx24`` from the placement repair that drives 176 loads and adds about 150 ps with the gate after it. Both are for the repair at global route to undo, and the record below says whether it did.

Global route
------------

The global-route stage (unchanged since run 15) took 116 minutes and routed with no overflow (``excerpts/16-global-route.txt``).

.. list-table::
   :header-rows: 1

   * - Global route (SS setup, FF hold, global-route parasitics)
     - Run 15
     - Run 16
   * - before repair: setup WNS (ps), failing endpoints
     - -95.3, 2,342
     - -147.0, 2,354 (TNS -62.6 ns)
   * - before repair: hold WNS (ps)
     - -6.8
     - -7.2 on ``core_clk``, -12.8 on ``rx_clk3``
   * - first pass: nets over the slew limit, setup in the repair's view, hold buffers
     - 90, -51.6 ps, 350
     - 95, -43.8 ps, 368
   * - after the first pass, routed again: setup, hold (ps)
     - -303.3 on 704, -102.9
     - -188.4 on 730, -42.6
   * - second pass: nets over the slew limit, setup in the repair's view, hold buffers
     - 37, -54.0 ps, 397
     - 34, -52.7 ps, 246
   * - after both passes: setup WNS (ps), failing endpoints, TNS
     - -55.0, 404, -4.7 ns
     - -57.5, 98, -1.4 ns
   * - after both passes: hold WNS (ps)
     - +0.4
     - -6.6 on one endpoint
   * - cells (without taps), SLVT share, standard-cell area
     - 133,562, 10.0%, 19,789 um2
     - 132,665, 11.6%, 19,697 um2

Before repair the worst paths were lane 3's tag-queue entry 1 again, at -147.0 ps: the ``BUFx24`` from the placement repair drives 176 loads over 133 fF, and the gate after it on this path reads 190.6 ps of delay on the routed estimate, most of it the wire (another load of the same net read 95.8 ps on placement parasitics after the tree). After the repair, lane 3's tag queue is not among the ten worst endpoints.

After both passes the worst setup slack is about run 15's, but the failing endpoints fell from 404 to 98 and the total from -4.7 ns to -1.4 ns. Every one of the ten worst is in the combine: ``g_bank[*].stored[26]`` and its neighbours, and ``latest_differences``. The worst path, ``products[266]`` into ``g_bank[2].stored[26]``, is launched at 382.2 ps (late derate, 48.9 ps of slew at the clock pin) and captured at 294.5 ps (early derate), with 14.7 ps of reconvergence credit: about 73 ps of skew against a data path of 875 ps, which alone would meet the 891 ps that the period leaves after uncertainty and setup time. Lane 2's bank gate is still the earliest branch of the combine. The one hold miss, -6.6 ps, is from lane 2's parser aligner into its reorder buffer's ``entry0_data``.

Decision
--------

Run 16's global route is the database that the detailed route starts from: no overflow, 98 failing endpoints, all of them in the combine's sum and bank stage, and a known cause, the early clock of lane 2's bank branch. It was not routed in detail here, since the router takes close to three hours on 8 threads and the whole machine's memory. The repair on the routed database (``flow/eco.tcl``) can delay gated branches (``ECO_USEFUL_SKEW=1``), which in run 11 took the register skew past its 80 ps target; ``flow/useful_skew.tcl`` now takes a ceiling, so that no delayed register is clocked later than the latest register of the clock was, which keeps the spread as it was. A trial of it on this database follows.

Useful-skew trial on the global route
-------------------------------------

``scripts/useful_skew_trial.tcl`` can now time a database on a fresh global route instead of extracted parasitics, and pass a ceiling to ``delay_gated_branches``. Its first attempt on run 16's global route stopped with a floating-point exception inside the legalizer (``dpl::Opendp::pointOffMacro``, called by ``insert_buffer`` for a one-load insertion) before the legalizer had placed anything in the session; the trial and ``flow/eco.tcl`` now run ``detailed_placement`` on the legal database first. The second attempt ran to its end in 5 minutes (``excerpts/16-skew-trial.txt``).

The trial is not a fair view of this database. Routed afresh, the whole design read -270.7 ps of setup on 266 endpoints and -31.0 ps of hold on 150, where the stage's own routes, the first global route with the repaired nets routed again incrementally, read -57.5 ps and -6.6 ps: the repair fitted the netlist to the routes that it had, and a new route of every net does not keep them. The detailed route follows the stage's own guides, which the database holds.

With that caveat, the ceiling held: the latest ``core_clk`` register arrival was 454.3 ps before and after. Three branches were delayed: the bank registers of lanes 0 and 1 by about 56 ps each, and the combine's output registers by 35.9 ps. Lane 2's bank branch, the one clocked earliest, was not among them. The worst slack did not move (-270.7 ps; the trial does not print its endpoint) and the total improved by 0.5 ns. Useful skew is therefore left to the repair on the routed database, on extracted parasitics, where ``flow/eco.tcl`` applies it with ``ECO_USEFUL_SKEW=1``, now with the latest ``core_clk`` register arrival as its ceiling. That stage has not been run with the ceiling.

Logic checks with SLVT clock gates
----------------------------------

The tree stage now swaps every ``ICGx1_ASAP7_75t_L`` that synthesis placed for its SLVT cell, so the final netlist no longer uses the gate cell of the RTL's ``clock_gate`` wrapper. To learn before the detailed route whether the sign-off command's logic checks take that, they were run on run 16's global-route database through a copy of the sign-off configuration that names that database and run 16's synthesis netlist, kept outside the repository (``excerpts/16-logic-checks.txt``). ``equiv`` (6 of 6, with ``scan_en`` at 0), ``structure`` (7 of 7), ``crossings`` (9 of 9), ``gatesim`` (24 of 24, 51 minutes) and ``rtl`` (7 of 7, 54 minutes; 105 of 62,902 compare points rest on 20,000 random cycles rather than the proof, the elastic buffers' entry registers) pass. These are not sign-off results: the database is not routed or filled, and the whole run on the final database decides.

Detailed route, fill and GDS
----------------------------

``flow/detail_route.tcl`` (commit d0bb794) routed run 16's global route on 8 threads with jemalloc, alone on the machine but for the two spread trials below (4 threads) in its first hour, and ended with no violation after five iterations and three further passes (``excerpts/16-route.txt``): 55,953 violations after the first iteration, 10,662, 8,063, 402 and 19 after the next four, then 4, 4 and 0. It took 13,516 s (3 h 45 min), against 2 h 39 min for run 11's route of the frozen RTL, and peaked at 45.3 GB resident by ``/usr/bin/time`` (44.2 GB in the router's own count), within 2 GB of the machine's memory; the first and second iterations were the longest, at 1 h 7 min and 58 min.

``flow/finish.tcl`` then filled the detailed route as it came out (``FINISH_FROM=route``, no repair on routed parasitics) in 517 s, and ``flow/gds.py`` wrote the GDS in 15 s. On the flow's own extraction with the platform's rules:

- ``core_clk`` setup at SS: -66.8 ps on 482 endpoints (TNS -4.8 ns), against -57.5 ps on 98 at global route after repair. Nine of the ten worst are the combine's bank registers (``g_bank[2].stored[26]`` first, at -66.8 ps) and its ``latest_differences`` loop, the paths that global route had shown.
- hold at FF: -1.1 ps on one endpoint.
- the lane clocks: more than +888 ps of setup and +8.9 ps of hold.
- mean clock arrival at the registers at SS: ``core_clk`` 314.7 ps, the lane clocks 168.0 to 236.0 ps.

Run 11's routed, frozen RTL read -104.5 ps on 886 endpoints and -3.0 ps of hold on the same extraction. ``doc/figures/route.png`` is drawn from this ``final.odb``.

Whole sign-off run
------------------

``signoff run signoff/guava_ulc.toml --record -j 11`` on the routed, filled GDS (``excerpts/16-signoff-whole.txt``, figures in ``runs/signoff.csv``) took 7,505 s, the first 20 minutes beside the routed repair stage, and ended SIGNOFF FAIL. 25 checks pass: ``lock``, ``size``, ``placement``, ``structure``, ``design``, ``grid``, ``equiv``, ``lvs``, ``crossings``, ``parasitics``, ``corners``, ``macros``, ``bench``, ``coverage``, ``power`` (78.9 mW), ``gatesim``, ``exceptions``, ``constrained``, ``sdc``, ``drc`` (122 of 609 windows), ``ir``, ``rtl``, ``mutants`` (the same three survivors as before), ``routing`` and ``goals``. Open, as listed: ``slack`` (func setup -66.8 ps at SS on 482 of 42,184 endpoints, hold -1.1 ps at FF on one endpoint in both modes) and ``electrical`` (94 pins over the 0.32 ns slew limit at SS, 43 at TT and 54 at FF, worst 0.365 ns). Failed, and listed since: ``clocks``, with 54 of 20,517 clock pins over the 60 ps slew limit at TT in both modes, worst 249.0 ps at ``g_lane[3].u_lane_rx.port_control[1]``. That register hangs on ``clknet_3_7_0_rx_clk3_regs``, whose ``BUFx16f`` at x = 63.6 um drives 15 pins up to about 107 um away (read from ``final.odb``); the sign-off run's TT table shows the other pins over at the port registers of every lane's receiver and at ``core_clk`` registers of the combine, reader, egress and control. The flow's repairs after the tree leave clock nets alone, and the constraints give them no clock-path slew limit to work to.

Own checks on the routed design
-------------------------------

``make own-checks`` and ``make scan-sim`` on the routed, filled design, with the SS and FF parasitics of the whole sign-off run below (``excerpts/16-own-checks.txt``):

- Gray pointer buses: every bus, both directions, every lane, at SS and FF, within 100 ps of spread and 700 ps of delay (worst spread 33.6 ps, worst delay 154.3 ps, both at SS).
- Clock trees: ``core_clk`` mean insertion delay 314.7 ps, within 350 ps, but its registers' arrivals spread over 114.6 ps (258.9 to 373.6 ps), against 80 ps, and against 91.7 ps after the tree on placement parasitics. The lane trees pass both targets, the widest being ``rx_clk3`` at 75.8 ps. The check fails on ``core_clk``.
- SLVT share 11.64% of 132,665 instances; the four-state simulation passes; the shift simulation passes through all 12 chains of the routed netlist (4,544 shift cycles).

Repair on the routed database
-----------------------------

``ECO_USEFUL_SKEW=1 make eco`` (``flow/eco.tcl`` and ``flow/useful_skew.tcl`` of commit ad78fb5, the rest of the flow as in commit d0bb794) ran on the detailed route on 4 threads, beside the whole sign-off run, in 1,239 s at 7.4 GB, and wrote ``eco_placed.odb`` after the incremental global route (``excerpts/16-eco.txt``). It is the first run of the stage with the ceiling on the delayed branches and the placement pass ahead of them. It read the same -66.8 ps on 482 endpoints as the finish stage before its changes, then:

- clocked six gated branches later, by 31 to 41 ps, each within the latest ``core_clk`` register arrival that the tree had: the aligner units of lanes 2 and 3, the combine's banks 0 and 1 and its output register, and the egress output register. Bank 2, the worst endpoint's, is not among them: the stage leaves a branch alone where the paths that it launches have less slack than its miss and the 20 ps margin, or where the ceiling allows it under 30 ps, and it does not print which of the two held.
- repaired 10 nets for slew and capacitance with 9 buffers, then setup: 375 cells resized (302 of them to a faster threshold voltage), 11 cloned, 2 buffers, pins swapped on 276, from 367 failing endpoints to 3 at -10.9 ps (``u_combine.g_bank[2].stored[82]`` the worst), and hold with 20 buffers.
- changed or added 401 cells, locked the other 132,318 while these were legalized, and took the wires off 1,475 nets for the incremental global route.

These figures are the resizer's view, on the extracted parasitics for untouched nets and no wire for new ones; the routed result will differ. The detailed route of ``eco_placed.odb`` (``make eco_route``, the whole design again from its guides, about as long as the route above) has not run: it would not end within this session.

Register-spread trials on the tree
----------------------------------

Two trials, while the detailed route ran, tried to bring the ``core_clk`` registers' late clock arrival at SS within 80 ps after the tree, with the latest register at 397.8 ps as the ceiling, by clocking the earliest registers later, in timing only on run 16's ``cts.odb`` with placement parasitics. Their code was extensions of ``flow/useful_skew.tcl`` and ``scripts/useful_skew_trial.tcl`` that were not kept, since neither paid:

- Resizing the buffer that drives each early leaf (BUFx16f down to BUFx4, SLVT and LVT), up to a floor 76 ps below the ceiling, in up to four passes. Each smaller driver loads the tree above it less and clocks the leaves beside it earlier, so every pass found new early leaves: after four passes the earliest register was at 305.0 ps against 306.1 ps before, and setup at SS was unchanged at -31.6 ps.
- A delay cell in front of the clock input of the highest tree cell whose whole subtree could be clocked later within the ceiling and the launch slack, down to single registers. Of 419 places tried, two took a step within their allowance, since most early registers share a subtree with late ones and the smallest step adds about 6 ps; the trial's own removal of the cells that did not fit left the timer with stale parasitics, so its figures are not used.

The spread therefore stays with the tree builder and is judged on the routed design; the tree stage's cluster settings are where the next change would go.

Stage times
-----------

On 8 threads, with a sign-off run of the bench, coverage and mutants beside the stages from synthesis to the clock tree (``build/flowF/*.time``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak memory (GB)
   * - synthesis
     - 301
     - 0.8
   * - scan, floorplan, power grid
     - 14, 19, 123
     - 0.9, 0.7, 2.5
   * - global placement
     - 1,485
     - 2.9
   * - port buffers and repair
     - 538
     - 1.5
   * - detailed placement
     - 194
     - 3.2
   * - stitching
     - 166
     - 2.8
   * - clock tree and repair
     - 3,542
     - 4.8
   * - global route and repair
     - 6,988
     - 6.4

From a clean checkout to run 16's global route took 3 hours 50 minutes.
