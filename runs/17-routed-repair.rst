Run 17: clock-pin slew and timing repair on run 16's routed database
=====================================================================

Run 17 starts from run 16's detailed route (``build/flowF/route.odb``: the present RTL of commit a915528 through the flow of commit d0bb794) and runs the repair on the routed database, its detailed route, fill and GDS, with the stage scripts of commit d3a34f9. It answers two misses of run 16's whole sign-off run: setup at SS (-66.8 ps on 482 endpoints) and clock-pin slew (54 of 20,517 register clock pins over the 60 ps limit at TT, worst 249.0 ps).

Why the stage changed
---------------------

The slow clock pins of the sign-off run's TT table are register clock pins at the ends of leaf nets of the tree. On the worst, ``clknet_3_7_0_rx_clk3_regs``, a ``BUFx16f`` drives 14 port registers of lane 3's receiver, 9 of them about 67 um from it. The tree stage clusters sinks within 40 um, but the clusters' buffers can stand far from their sinks, and the resizer's slew repair leaves clock nets alone. ``flow/clock_slew.tcl`` now takes every leaf net with a register clock pin over 52 ps of slew at SS on the extracted wires, and moves the loads that lie nearer to the centre of its slow pins than to its driver onto a new SLVT buffer (``BUFx8``, or ``BUFx12`` for more than 12 loads) placed at their centre. The threshold comes from run 16's sign-off timing tables: SS slew ran about 10% above TT on the same pins, every pin over 60 ps at TT read more than 60 ps at SS, and 52 ps at SS leaves the rest for the new wires.

Run 16's repair left bank 2 of the combine, the worst endpoint's branch, on its tree, since the paths that the bank launches had 50.2 ps of slack against a miss of 66.8 ps and the rule asked for the whole miss plus the 20 ps margin. ``flow/useful_skew.tcl`` now clocks such a branch later by what its launched paths allow, less the margin, where that reaches the first step of about 30 ps, and prints the reason for each branch that it leaves alone.

Repair on the routed database
-----------------------------

``ECO_USEFUL_SKEW=1 make eco`` ran alone on 4 threads in 976 s at 7.5 GB (``excerpts/17-eco.txt``). A first start with the old rule was stopped after 12 minutes, once its log showed bank 2 left alone for the reason above. From the same -66.8 ps on 482 endpoints and -1.1 ps of hold as run 16's repair, the stage:

- clocked eight gated branches later, by 30 to 41 ps, each within the latest ``core_clk`` register arrival: run 16's six, and now banks 2 and 3 of the combine by 31.9 and 30.1 ps. The first step on bank 2 came out 1.7 ps above the 30.2 ps that its launched paths allowed with the margin, since the stage takes that step whole.
- split 33 clock nets for slew (worst pins from 52.5 to 252.5 ps at SS), with 28 ``BUFx8`` and 5 ``BUFx12``, on every lane tree and on ``core_clk`` branches of the reorder buffers, the combine, the reader and the egress.
- repaired 10 nets for slew and capacitance with 9 buffers, then setup: 135 cells resized (111 to a faster threshold voltage), 2 cloned, 2 buffers, pins swapped on 109, from 341 failing endpoints to none (+0.004 ps), and hold with 11 buffers.
- changed or added 202 cells, locked the other 132,537 while these were legalized, and took the wires off 696 nets for the incremental global route.

These figures are the resizer's view, on the extracted parasitics for untouched nets and no wire for the new ones.

Detailed route
--------------

``make eco_route`` ran on 8 threads, alone on the machine, with every signal wire taken off 132,293 nets and the design routed again from its guides (``excerpts/17-route.txt``). It ended with no violation after 4 h 3 min of routing (56,521, 10,742, 8,116, 311, 13, 8, 8 and 0 violations over its passes), 4 h 14 min for the stage with extraction and reports, at a peak of 45.4 GB resident, 18 minutes longer than run 16's route. The fill and GDS (``make gds FINISH_FROM=eco``) followed in 12 minutes.

On the flow's extraction of the new wires, SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Routed
     - Run 16
     - Run 17
   * - ``core_clk`` setup WNS (ps), TNS (ns), failing endpoints
     - -66.8, -4.80, 482
     - -67.7, -1.76, 184
   * - ``core_clk`` hold WNS (ps), failing endpoints
     - -1.1, 1
     - -21.0, 7
   * - ``rx_clkN`` hold WNS (ps)
     - +8.9 or more
     - -2.2 on ``rx_clk1`` (one endpoint), +5.0 or more on the others
   * - cells, SLVT share
     - 132,665, 11.6%
     - 132,739, 11.7%

The repair took the failing endpoints from 482 to 184 and the total from -4.8 to -1.8 ns, but not the worst, and it made hold worse. The worst setup path now starts at ``u_combine.products[264]``, on the leaf ``clknet_leaf_14_u_combine.product_clk``, whose split moved 26 of its 30 registers behind a new ``BUFx12``: the product register is clocked at 377.3 ps at SS, against 294.4 ps at its capture register, ``u_combine.latest_differences[14]``. The six hold misses that the report lists all end at scan inputs, between registers of the combine's output stage, the reader, the egress buffer and lane 1's receiver, each a group whose leaves the split divided; the worst, ``u_combine.out_prb[188]`` to ``u_combine.out_prb[67]``, launches at 215.5 ps and captures at 284.8 ps at FF, 21.0 ps short. Which side of each pair sits behind a new buffer was not traced. The repair could not see these shifts: once a net's pins change, the timer drops its extracted parasitics, so the resizer timed each new stage with no wire on either side, and put its 11 hold buffers where that view wanted them.

So a split must not add a stage. ``flow/clock_slew.tcl`` now gives the far loads a copy of the leaf driver itself, with its inputs on the driver's own input nets, so that they stay at the same depth of the tree, and moves the driver instead where every load is far. That stage has not been routed.

Sign-off checks on the GDS
--------------------------

``signoff run signoff/guava_ulc.toml --only lvs,equiv,drc,routing,parasitics,corners,slack,electrical,clocks --out build/signoff17 -j 11`` ran on run 17's filled GDS from the checkout of commit 7b56ad7, beside the next repair stage for its first 20 minutes (``excerpts/17-signoff-partial.txt``). It is no sign-off, and ``runs/signoff.csv`` is not rewritten.

- ``equiv`` passes: the repaired netlist, with its copied and moved clock cells, matches the RTL with ``scan_en`` at 0.
- ``drc`` fails, where run 16's GDS passed: in the same 122 windows, 28,436 markers of ``V1.M2.EN.2`` (V1 enclosed by M2 on one side), 3,060 of ``M3.S.6``, 582 of ``M2.S.6``, 32 of ``V1.S.3`` and 2 of ``M2.S.2``, spread over the die, none of which stock blocks break. At the first ``V1.M2.EN.2`` marker the GDS has a ``VIA12`` stacked under a ``VIA23`` on an ``OAI21x1`` pin, whose M2 is only the 28 by 18 nm pad of the two vias.
- ``drc`` and ``lvs`` both fail ``gds/wires``: 22 wires of the database are missing from the GDS. The GDS stage's log warns of 22 M2 paths in ``final.def`` joined for short begin or end segments, and run 16's had none.
- ``electrical``: 77 pins over the 0.32 ns slew limit at SS, 42 at TT and 60 at FF (worst 0.374 ns at FF), on three nets with 20 to 31 of their loads over, which were in run 16's netlist with the same pins but not among its slow nets: the second route gave them slower wires, and the repair, which buffered the ten nets over the limit on run 16's wires, works with no margin below the limit.
- ``slack``: setup -67.6 ps at SS on 184 endpoints (TNS -1.76 ns), as the flow read it, and hold misses at every corner on the scan paths above: -10.1 ps at SS on one endpoint, -16.7 ps at TT on 4 and -21.0 ps at FF on 8.
- ``parasitics`` and ``corners`` pass.
- ``routing`` had not ended 75 minutes in, when the run was stopped, since it read the database that had lost part of its wiring (below); it gave no result.
- ``clocks``: 32 of 20,517 clock pins over 60 ps at TT, worst 80.2 ps at ``u_reader.section_slot[3]``, against 54 and 249.0 ps on run 16. All 32 are registers of the combine's ``out_prb`` and ``partners`` and the reader's ``section_slot``, on leaves that the split gave a new ``BUFx8`` or ``BUFx12``; the lane receivers' port registers are now within the limit.

Why the GDS broke
-----------------

``flow/eco_route.tcl`` wrote the routed database twice: ``eco_routed.odb`` right after the router, and ``eco.odb``, which the fill stage reads, after extraction and the timing reports. The DEF that the fill stage wrote from ``eco.odb`` is 99.5 MB; the same stage run by hand on ``eco_routed.odb`` (``FLOW_DIR=build/flowG FINISH_FROM=eco_routed``) wrote one of 187.2 MB, as large as run 16's (187.1 MB), and its GDS stream gave no joined-path warning. The database written after extraction had lost part of the router's wiring, which the fill stage's own comment already says of extraction. The stage now writes ``eco.odb`` before extraction. ``signoff run --only drc,lvs --out build/signoff17g`` on the GDS from ``eco_routed.odb`` passes both: no marker beyond the rules that stock blocks break in the same 122 windows, and every wire of the database in the GDS (``excerpts/17-signoff-drc-lvs.txt``; its two FAIL lines are the pending rows for the misses above, which had nothing left to cover and are now removed). So the second route itself is clean, and run 17's routed result is that GDS, in ``build/flowG``, with the timing and clock figures above, which the lost wiring moved by less than a picosecond at the worst setup endpoint (flow's extraction -67.65 ps on the full database, sign-off -67.65 ps on the damaged one).

What comes next
---------------

The repair has run again on run 16's routed database with the driver-copy split, and now with 15% margins on slew and capacitance, so that its ``eco_placed.odb`` is ready for ``make eco_route``. Two blind spots stay in the stage and are not yet answered: every net whose pins change loses its extracted parasitics, so the setup and hold repair after the split and the buffering still time those nets without wires, and the route after the repair takes over four hours. A repair pass on the global route's estimate of the changed nets, before the detailed route, is the next change to weigh.

``scripts/eco_grt_view.tcl`` times a repaired database on the global route's estimate of every net, and writes nothing (``excerpts/18-grt-view.txt``). On run 17's routed database, whose guides are those of its repair, it reads setup -68.4 ps on 83 endpoints and hold -27.0 ps on 8 ``core_clk`` endpoints, against -67.7 ps on 184 and -21.0 ps on 7 once routed and extracted: the view that the repair lacked would have shown its worst setup and hold misses before the four-hour route. On run 18's repair it reads setup -58.0 ps on 64 endpoints (TNS -0.89 ns), hold -10.7 ps on 6 ``core_clk`` endpoints, 129 register clock pins over 52 ps at SS (worst 82.0 ps, at the combine's ``out_prb``), and no pin over the 0.32 ns limit. That repair is therefore not worth its route as it stands. The estimate leaves out some pins of scan-enable nets and others (over 1,000 EST-0026 warnings), so its hold figures on scan paths are the least sure.
