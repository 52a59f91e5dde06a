Run 19: a second repair pass on a new global route, before the detailed route
=============================================================================

Run 19 starts again from run 16's detailed route (``build/flowF/route.odb``: the present RTL of commit a915528 through the flow of commit d0bb794). It answers the two blind spots that run 17's record left open: the first repair pass on the routed database times every net whose pins it changes without any wire, and run 18's repair, which read +0.014 ps of setup in that view, read -58.0 ps on 64 endpoints, hold -10.7 ps and register clock pins up to 82.0 ps of slew at SS on the global route's estimate (``excerpts/18-grt-view.txt``). The stage scripts changed during the run; each section names the version that it used.

The clock split by compact groups
---------------------------------

``scripts/clock_slew_probe.tcl`` listed (``excerpts/19-clock-probe.txt``), on run 18's repair and the global route's estimate, each leaf net with a register clock pin over 52 ps at SS. Six of the fifteen were copies that run 18's split had made: their loads spread over 15 to 49 um across and 71 to 118 um high, since the rule gave a copy every load nearer to the centre of the slow pins than to the driver, and their worst pins read 65.1 to 82.0 ps. A leaf of 30 registers within 7 by 14 um read 54.9 ps with an input slew of 41.9 ps, so load count binds as well as spread.

The first version of ``flow/clock_slew.tcl`` (commit a26f430) cut a slow net's loads in halves along the longer side of their bounding box until each group spans at most 40 um of width plus height and holds at most 16 pins. The driver kept the group whose centre is nearest to it and moved to that centre; every other group got a copy of the driver, on the driver's own input nets, at its centre. The 40 um follow the tree stage's cluster diameter.

First pass, first version
-------------------------

``ECO_USEFUL_SKEW=1 make eco FLOW_THREADS=8`` ran alone in 991 s at 7.4 GB (``excerpts/19-eco.txt``), with the split cutting each slow net down to groups of 40 um and 16 pins. It clocked the same eight gated branches later as run 18, split the same 33 leaf nets, into 2 to 6 groups each, and repaired 105 nets for slew and capacitance, setup (from 337 failing endpoints to +0.014 ps in its own view) and hold. Hold repair in the functional mode left -15.0 ps at ``u_control.frame_ok[0]``'s scan input with 4 buffers, where run 18's had inserted 28. 567 cells changed and 1,280 nets lost their wires.

On the guides' estimate (``scripts/eco_grt_view.tcl``) it read setup -68.1 ps on 233 endpoints (TNS -2.13 ns), hold -22.7 ps on 39 ``core_clk`` endpoints and -4.9 ps on ``rx_clk1``, and 57 register clock pins over 52 ps, worst 66.6 ps: better clock pins than run 18's, worse setup and hold, which the pass could not see.

The second pass
---------------

The new stage ``make eco_grt`` (``flow/eco_grt.tcl``) takes the first pass's database, takes every signal wire off, routes every net globally with the global route stage's layer adjustment, and repairs on that route's estimate; ``make eco_route`` then routes every net from the guides that it writes. Its versions, in the order they ran (``excerpts/19-eco-grt.txt``):

- Inside the first pass's own session, after its incremental global route, the estimate read setup +10.1 ps and hold -44.6 ps on 895 endpoints, and ``repair_design`` stopped with RSZ-0074 (a net whose global route reached one of its two pins). A ``global_route`` on run 17's fully routed database printed nothing and left its estimate equal, to the hundredth of a picosecond, to the guides' view; on the first pass's database, whose untouched nets kept their wires, the estimate treated those nets as wireless. The global router, as installed, routes only nets without wires. The stage therefore takes every wire off first, which the detailed route did in any case, and routes all 133,337 nets, in about 5 minutes with no overflow.
- Version 1 split the slow clock leaf nets, routed the change incrementally, estimated again and then repaired: ``repair_design`` stopped with EST-0104 (inconsistent parasitics state), on run 19's and run 18's first passes alike. The resizer refuses to start while nets edited outside it since the last global-route estimate are marked, and that estimate does not clear the mark.
- Version 2 (commit a26f430) repaired first and split after: setup -39.3 ps on 36 endpoints after the repair and -31.8 ps on 34 after the split, with 16 register clock pins over 52 ps (worst 54.3 ps); but the split, which no repair followed, left hold at -24.1 ps on 31 ``rx_clk0`` endpoints, and 27 input pins of lane 0's tree over the 0.32 ns limit, up to 733 ps at SS: the first pass had hung up to 20 copies on one net of that tree. Its detailed route was started and stopped after two minutes, once that table was read.
- Version 3 split every clock net, also where a buffer's input was over 100 ps, into groups of 40 um and 16 pins, in three rounds: the upper nets of the ``core_clk`` trees were cut into up to 11 groups, and setup fell to -401.5 ps on 1,833 endpoints and hold to -169.3 ps. It was stopped, and its procedures were not kept.

Before repair, every version's new global route had worst paths that were not the routed design's: lane 0's parser aligner (-201.4 ps) and lane 2's reorder-buffer entries, whose nets this route took round congestion.

The final version
-----------------

Two changes came of these (``excerpts/19-eco-final.txt``; the stage scripts of the commit that adds this record). The split makes one cut a net in each pass: the loads are halved along the longer side of their bounding box when they span more than 40 um or hold more than 16 pins, so that a net gains one copy and the net above it one load. And the second pass splits first and repairs after, with an estimate on placement between the split and the repair: that estimate clears the mark that stopped version 1, and the global-route estimate is made again after it.

The first pass, run again so (1,005 s), split the same 33 nets in two each; 478 cells changed and 1,159 nets lost their wires. The second pass (2,416 s, 7.0 GB), on its new global route of 133,245 nets with no overflow:

.. list-table::
   :header-rows: 1

   * - On this stage's global route
     - Setup at SS (ps, endpoints, TNS)
     - Hold at FF, every clock (ps, endpoints)
     - Register clock pins over 52 ps at SS, worst (ps)
     - Pins over their slew limit
   * - before repair
     - -225.4, 332, -27.8 ns
     - -10.2, 42
     - 144, 173.6
     - 160
   * - after the split of 28 leaf nets
     - -227.7, 372, -28.3 ns
     - -11.6, 11
     - 2, 60.4
     - 160
   * - after repair
     - -31.9, 31, -0.37 ns
     - +5.0, none
     - 2, 60.4
     - none

The repair buffered 62 nets for slew and capacitance, resized 378 cells (324 to a faster threshold voltage), added 107 buffers, cloned 5 cells, and inserted 32 hold buffers; the design has 133,250 cells and 9,477 taps, 12.0% of them SLVT. Every clock meets hold on this estimate with the 5 ps margin. The worst setup endpoints are the combine's ``latest_differences`` loop and bank 2's registers, as in run 16; the worst path launches from ``u_combine.products`` at 375.0 ps of clock arrival and captures at 320.2 ps, so the later clock that the first pass gave the banks now costs their launched paths. The same stage on the first version of the first pass read -27.5 ps on 24 endpoints, but kept 11 input pins of lane 0's tree over the slew limit (335 to 404 ps), which the repair does not touch on clock nets.

Two trials followed on the same first pass. A second round of setup and hold repair after the first round's incremental global route, as the global route stage does, took setup to -26.7 ps on 26 endpoints (TNS -0.26 ns) with hold still met on every clock and no pin over its slew limit (``excerpts/19-second-round.txt``); the stage now has it (commit 3ab5334), and ``make eco_grt`` ran again with it on ``build/flowF`` in 3,063 s, with the same figures: setup -26.7 ps on 26 endpoints (TNS -0.26 ns), hold +5.0 ps on every clock at FF, 2 register clock pins over 52 ps at SS (worst 60.4 ps), no pin over its slew limit, 133,274 cells and 9,477 taps, 12.1% SLVT (``excerpts/19-eco-final.txt``, last part). That database, ``build/flowF/eco_grt.odb``, is the one that ``make eco_route`` reads next. Without useful skew (``ECO_USEFUL_SKEW=0``, both passes, ``excerpts/19-no-skew.txt``) the first pass repaired 463 failing endpoints to -6.6 ps in its own view, and the second read -53.2 ps on 76 endpoints after its repair, the worst in bank 2: the later clock on the banks is worth about 21 ps here, though it costs the products' paths above, and ``flow/flow.mk`` now sets ``ECO_USEFUL_SKEW`` to 1 unless it is given. That trial's second pass ended with status 1 after its last report, without writing its database; its error message went to a discarded stream.

The global route's estimate read 9.3 ps optimistic on setup and 5.5 ps pessimistic on hold against the routed, extracted result in run 16 (global route stage after repair, -57.5 ps and -6.6 ps, routed -66.8 ps and -1.1 ps).

Detailed route
--------------

``make eco_route FLOW_THREADS=8`` started at 06:37 on the one-round version, alone on the machine. Pin access took 5 min 36 s, and the router's first pass 1 h 7 min, ending with 55,675 violations, against 58 min and 56,521 in run 17, whose whole route took 4 h 3 min. At that pace the route would have ended after the session's last hour, so it was stopped after its first pass, with no result (``excerpts/19-route-stopped.txt``). The stage now writes its database under ``eco.odb`` only when the router ends with no violation, so that make does not take a failed route for the stage's result.

The final two-round database (``build/flowF/eco_grt.odb``, written by ``make eco_grt`` with the stage scripts of commit 3ab5334) was routed in a later session: ``make eco_route FLOW_THREADS=8`` (``flow/eco_route.tcl`` unchanged since commit 478c4a6), alone on the machine, ended with no violation after 3 h 58 min of routing (56,085, 10,620, 8,340, 393, 9 and 0 violations after the six passes), 14,865 s for the whole stage at a peak of 46.6 GB resident (``excerpts/19-route.txt``). On the flow's extraction of the routed wires:

- ``core_clk`` setup at SS -23.7 ps on 173 endpoints (TNS -1.07 ns), against -26.7 ps on 26 endpoints (TNS -0.26 ns) on the second pass's global-route estimate: the estimate was 3 ps pessimistic on the worst endpoint and optimistic on the count. The worst endpoints are ``u_combine.latest_differences[17]`` (-23.7 ps), lane 0's parser aligner (``units[208]``, -22.2 ps), bank 2 of the combine (-19.0 ps) and tag-queue entries of lanes 1 and 2 (-14.6 to -16.6 ps).
- Hold at FF met on every clock: +2.7 ps on ``core_clk``, +3.4 to +11.0 ps on the lane clocks.
- 28 pins over the 0.32 ns slew limit at SS, worst 0.352 ns, against 77 on run 17's second route.
- Every lane clock with more than 899 ps of setup slack, and 133,274 cells and 9,477 taps, 12.1% of them SLVT.

This is the best routed result so far: from run 16's -66.8 ps on 482 endpoints and run 17's -67.7 ps on 184, with hold met where both missed.

What came next
--------------

Run 20 (``20-vt-swap``) repaired this route's last setup misses by threshold-voltage swaps that keep every wire, with no new route. Why this route's first pass took longer than run 17's is not known. Two questions stay open in the repair itself: whether the first pass's later clock on the combine's banks should be undone where their launched paths now miss, and the loop in ``latest_differences``, which no repair before run 20's swaps had brought within 15 ps since run 16.
