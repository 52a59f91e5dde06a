Run 11: detailed route of run 10, a sign-off run, and the first routed ECO
==========================================================================

Run 11 takes the global-route database of run 10 (RTL of commit 6290438, frozen; tree of ``flow/cts.tcl`` at commit b0e7418, global route and repair of ``flow/global_route.tcl`` at commit 316236d) through detailed routing, filler and GDS, and then through a whole ``signoff run``. A repair on the routed database was tried beside it and is described at the end: its repair ran, and its detailed route was stopped by the machine's memory.

Detailed routing
----------------

``flow/detail_route.tcl`` ran on 8 threads. The first attempt used the C library's allocator and was stopped at 80% of the first pass: it held 43.0 GB, 3 GB more than run 07 at the same point, and run 07's router had gained another 3.3 GB in its second pass, which would have exceeded the machine's 47 GiB. A second attempt with ``MALLOC_ARENA_MAX=2`` slowed pin access about sevenfold (10,000 pin groups in 11 minutes against 90 seconds) and was stopped. The third ran with jemalloc (Debian's ``libjemalloc2``, ``LD_PRELOAD``, ``MALLOC_CONF=background_thread:true``). It gave the same violation count at every step as the first attempt, returned to 5 to 10 GB between batches where the first had kept what it freed, and finished with no violation in 2 h 39 min at a peak of 41.8 GB. ``flow/flow.mk`` now runs the router that way.

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
   * - pin access
     - 3
     -
   * - 0
     - 35
     - 49,997
   * - 1
     - 52
     - 8,657
   * - 2
     - 42
     - 6,994
   * - 3
     - 22
     - 223
   * - 4 and after
     - 3
     - 0

That is about 18% more violations to clear than run 07 (42,419 after its first pass), for 3,500 more cells.

Finish, GDS and timing
----------------------

``flow/finish.tcl`` (decap, filler, final database, netlist, extraction with the platform's rules) took 9 minutes and ``flow/gds.py`` 20 seconds. Timing on the extracted parasitics, with the budgets counted from the tree's mean arrival:

.. code-block:: text

   setup at corner slow
   group          WNS (ps)     TNS (ps)   failing
   core_clk        -104.51     -23724.3       886
   rx_clk0         1150.38          0.0         0
   hold at corner fast
   core_clk          -2.96        -10.0         7

Detailed routing took 10 ps from the global-route estimate (-94.0 ps) and added 200 failing endpoints. The worst path is again the egress read pointer: ``u_egress.prb_read[1]`` through three placement buffers to a ``BUFx10`` that drives 117 inputs on 119 fF, whose wire takes 304 ps to the farthest load, into ``u_egress.output_beat``, with launch at 368 ps and capture at 324 ps of clock arrival. At global route the same net reached 613 ps of slew; the global-route stage repairs setup and hold only (``runs/07-scan-and-route.rst`` gives why ``repair_design`` was taken out there), so nets that the placement repair left long stay long. The next worst group, ``u_combine.latest_differences`` from ``u_combine.coarse_shift``, loses 93 ps to skew (launch 399 ps, capture 306 ps).

Sign-off run
------------

``signoff run signoff/guava_ulc.toml --record -j 10`` ran on the finished database from a checkout of commit 82cf1fe, with ``build/flow`` pointing at run 11's results. It was stopped after 7,250 s, with ``mutants`` still building its bench, to free the machine for the ECO's detailed route; it therefore gave no verdict and wrote nothing to ``signoff.csv``. ``mutants`` passed on the same RTL and bench before this run (28 of 30). Every other check ended (``excerpts/11-signoff-whole.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, size, placement, structure, design, grid, macros, parasitics, corners, exceptions, constrained, sdc, routing, rtl
     - pass
     -
   * - lvs, equiv, gatesim, drc
     - pass
     - the GDS of run 11 and its netlist
   * - bench, coverage, power, ir
     - pass
     - power and drop from the workload run on run 11's netlist
   * - clocks
     - every clock pin within its limits
     - failed only on its pending row (run 07's 47 pins over 60 ps at TT), which now covers nothing and is removed
   * - crossings
     - 9 of 10
     - the ``[[crossing]]`` for the resets in shift mode matched nothing, since ``constraints/shift.sdc`` now holds the resets released by case analysis; the entry is removed
   * - slack
     - open, 36 of 39
     - func setup at SS -104.5 ps on 887 endpoints; hold at FF -3.0 ps on 7, in func and shift
   * - electrical
     - open, 7 of 13
     - slew: 2,055 pins over 0.32 ns at SS, 1,550 at TT, 1,637 at FF, worst 0.591 ns at SS; the ``scan_in`` port buffers pass
   * - mutants
     - not ended
     - stopped while its bench was built

Setup at TT and FF, hold at SS and TT, setup in shift mode, removal and the ``scan_in`` port buffers all pass, where run 07 failed hold at every corner, shift setup and removal, and the port buffers.

Routed ECO
----------

``flow/eco.tcl`` repairs the routed database on parasitics extracted from its wires, locks every cell that kept its master and place, legalizes the rest, takes the wires off every net whose pins changed or whose cells were added, resized or moved, and gives those nets new guides in an incremental global route. Its first run on run 11's routed database:

.. code-block:: text

   extracted, before repair            setup -104.51 ps (886 endpoints), hold at FF -2.96 ps (7)
   repair_design                       56 nets over the slew limit, 68 buffers; setup -88.9 ps
   repair_timing -setup                -88.9 -> -17.6 ps in the resizer's view, 9 endpoints left;
                                       798 cells resized (604 of them to SLVT), 40 cloned, 2 buffers
   repair_timing -hold (func, shift)   54 hold buffers, no hold miss left in the resizer's view
   legalization                        874 new or changed cells, 125,167 locked; largest move 3.7 um
   nets routed again                   2,765

The resizer's figures rest on the extracted parasitics for the nets that it did not touch and on no wire at all for the nets that it added (EST-0027), so the routed result will be worse than -17.6 ps. The detailed route of the 2,765 nets ran in the same session and was ended by the kernel's out-of-memory killer at 20% of its first pass, with 46.6 GB resident: the session still held about 10 GB of extraction and timing data, and the router's first pass over a fully routed design needed 44 GB at that point, against 26 GB for the same point of the full route. ``flow/eco.tcl`` now writes ``eco_placed.odb`` after the incremental global route, and the detailed route of the ECO is a stage of its own, ``flow/eco_route.tcl``, that starts without the timing data.

Where the setup misses could be taken by clock skew
---------------------------------------------------

``scripts/skew_probe.tcl`` grouped the 887 failing ``core_clk`` endpoints of the routed database (before the ECO, on its extracted parasitics) by register bus, and gave for the worst register of each group the worst setup slack of the paths that it launches, and its hold slack at FF (``excerpts/11-skew-groups.txt``). Most groups launch with far more slack than they miss by: ``u_egress.output_beat`` misses by 104.5 ps and launches with 286.3 ps to spare, ``u_combine.out_prb`` (213 endpoints) by 87.6 ps with 725.7 ps, the four ``u_combine.g_bank[*].stored`` groups by 67 to 73 ps with 623 to 651 ps, ``u_merge.sample_tag`` by 40.1 ps with 659.9 ps. Those registers sit behind clock gates, so a later clock on their gated branches would take the miss, at the cost of hold slack at their inputs (20 to 91 ps at FF) that hold repair would restore. ``u_combine.latest_differences`` cannot: it misses by 88.9 ps and launches a path that misses by 81.4 ps, a loop through the combine's exponent search that only the RTL or a shorter clock skew between ``coarse_shift`` (399 ps) and it (306 ps) can relieve.

``scripts/useful_skew_trial.tcl`` then tried it, in timing only, on the same database and parasitics: for each clock gate of ``core_clk`` whose registers miss setup while every path that they launch has more slack than the miss, it put a ``BUFx12`` and a delay cell between the gate and its branch, stepping the delay cell from ``BUFx2`` up to ``HB4xp67`` as far as the launched paths allowed (``excerpts/11-skew-trial.txt``). Nine branches were delayed, seven of them by about 80 ps with ``HB4xp67``, the most that one cell gives: the four combine banks, the combine's output register, and the egress output and skid registers. Setup went from -104.5 ps on 886 endpoints (TNS -23.7 ns) to -88.9 ps on 517 (TNS -7.1 ns), the worst now being the combine's ``latest_differences`` loop, which the trial leaves alone. Hold at FF went from -3.0 ps on 7 endpoints to -22.7 ps on 40, for hold repair to take. The egress output branch needed 124 ps and got 81. The new nets have no wire in this trial, and the tree's own repair and legalization are left out, so these are estimates for the next routed ECO, which is to delay such branches ahead of its timing repair.

Routed ECO with the later branches
----------------------------------

``flow/eco.tcl`` with ``flow/useful_skew.tcl`` (commit 3c76a10) ran again on run 11's routed database, on 4 threads beside the sign-off run, and stopped, as the stage now does, after the incremental global route (``eco_placed.odb``, 28 minutes, 7.2 GB). It delayed the same nine branches as the trial. Afterwards:

.. code-block:: text

   repair_design                       56 nets, 68 buffers; setup -88.9 ps, 424 failing endpoints (600 without the skew)
   repair_timing -setup                -88.9 -> -17.6 ps in the resizer's view, 9 endpoints left, all u_combine.latest_differences;
                                       760 cells resized (581 to SLVT), 34 cloned, 2 buffers
   repair_timing -hold (func, shift)   122 hold buffers (54 without the skew)
   legalization                        925 new or changed cells; largest move 3.7 um
   nets routed again                   2,821

The result in the resizer's view is the same as without the skew, since the nine endpoints left are the combine's loop; the skew took the rest with 38 fewer resized cells and 68 more hold buffers. The loop needs an earlier clock at ``u_combine.coarse_shift`` (399 ps against 306 ps at ``latest_differences``), which a later clock elsewhere cannot give. The detailed route of this ``eco_placed.odb`` (``flow/eco_route.tcl``, a session of its own with jemalloc) was started once the sign-off run had been stopped, and the kernel's out-of-memory killer ended it at 20% of its first pass, at 49 GB resident on 8 threads, with nothing else running. Its memory had stood at 21.3 GB at 10% and 40.9 GB at 20%, against 14.5 GB and 26.4 GB at the same points of run 11's full route. On 4 threads it stood at 19.9 GB at 10% and 40.3 GB at 20% (in 16 min against 8.5), so the batch's memory does not follow the thread count; that run was stopped after 20%. The router's passes over a database whose wires are all in place take more memory than a route from guides alone, so the next attempt is to take the wires off every signal net, keep their guides, and route the whole design again, as run 11's full route did within 41.8 GB.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (GB)
   * - detailed route (jemalloc, 8 threads)
     - 2 h 43 min with loading
     - 42.8 resident
   * - finish
     - 9 min
     - 5.6
   * - GDS
     - 20 s
     -
   * - ECO repair through incremental global route (8 threads)
     - about 13 min
     - 10
