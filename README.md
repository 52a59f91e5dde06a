# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

![routed design](doc/figures/route.png)

Routed and filled design of run 22 (`runs/22-grt-repair.rst`), the present RTL, as routed with no repair on routed parasitics, drawn by `scripts/layout_dump.tcl` and `scripts/layout_picture.py` from that run's `final.odb`: macros dark grey, lane receivers orange, elastic buffers yellow, parsers green, reorder buffers blue, merge red, reader purple, combine brown, egress cyan, control olive, filler, decap and cells without a unit name light grey, and the PLL keep-out outlined at the north-east corner. `doc/figures/place.png` is the placed design of run 20 (the RTL of commit a915528) after its global route and repair, drawn the same way from its `global_route.odb`.

## Status

The design is not signed off. The present RTL is routed with no router violation, and misses setup by 38.95 ps as routed. The present RTL differs from the RTL of commit a915528 by two fixes: every reset synchronizer now asserts its output on clock edges, so that a lane reset no longer reaches the elastic buffer's write pointer between edges (commit d58b852), and the merge keeps the sections of lanes disabled in `LANE_ENABLE` out of combining (commit 193bdf1). Each fix has a test that fails on the RTL before it. On the present RTL the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` pass (`signoff run --only`, run 22, `runs/excerpts/22-function.txt`): `bench_prb_cycles` 7.99, `bench_latency_cycles` 24, 99.17% of lines and 97.99% of branches covered, 27 of 30 mutants caught and 20 of 20 in control logic. Run 21 (`runs/21-lane-enable-and-reset-sync.rst`) took the present RTL from synthesis to global route: no overflow, and `core_clk` setup at SS -72.8 ps on 1,163 endpoints on the global route's estimate, caused by clock leaf nets that the global route made much slower than the tree saw them. The global router keeps only clock nets that drive no register on the clock layers, so every leaf net is routed on the signal layers. Run 22 (`runs/22-grt-repair.rst`) adds the flow stage `make grt_repair` between the global and the detailed route: a new global route of every net, two rounds of the clock leaf split, later clocks for nine gated branches whose registers missed setup, and two repair rounds. From run 21's database it reads setup -28.6 ps on 49 endpoints at SS (TNS -0.31 ns, from -69.7 ps on 1,366), hold +5.0 ps at FF on every clock and one register clock pin over 52 ps, on the global route's estimate (`runs/excerpts/22-grt-repair.txt`). Its detailed route (`make route FLOW_THREADS=12`) ended with no violation in 2 h 39 min at 46.3 GB (`runs/excerpts/22-route.txt`), and filled as it came out (`make gds FINISH_FROM=route`), with no repair on routed parasitics, it misses `core_clk` setup at SS by 38.95 ps on 493 endpoints (TNS -5.4 ns) and meets hold at FF on every clock (+1.4 ps), on the flow's own extraction (`runs/excerpts/22-final.txt`); the worst endpoints are tag entries of lane 2's reorder buffer. Both passes of the routed repair ran on that route (`make eco_grt`, `runs/excerpts/22-eco.txt`) and read setup -40.7 ps on 34 endpoints at SS (TNS -0.58 ns) and hold +5.05 ps on the new global route's estimate; its detailed route (`make eco_route`), the VT swaps (`make eco_vt`) and a whole sign-off run of the present RTL's layout have not been made. The sign-off command on run 22's GDS as routed (`runs/excerpts/22-signoff.txt`) fails `slack` (setup -38.954 ps at SS) and `gatesim` (all 24 items: from random and all-ones starts the bench sees `m_axis_tvalid` high at 1.412 ns while `core_rst_n` is low, since the reset synchronizers now assert on clock edges; unresolved, a listed miss), keeps `electrical` open (32 pins over at SS), and passes `drc`, `lvs`, `equiv`, `rtl`, `clocks` and the other 15 checks it ran. `make handoff` wrote and checked the hand-off views (GDS, abstract LEF, Liberty at SS and FF, each from a session with its own corner alone, netlist, SPEF, SDC, pin order) from run 22's final database, and `make handoff_bad` stops on each of its five planted faults (`runs/excerpts/22-handoff.txt`); since that database misses setup and has not been through the sign-off command, the views are not handed off (`handoff` in `signoff/pending`).

Everything below that names runs 16 to 20 is of the RTL of commit a915528, before the two fixes. The newest layout is run 20 (`runs/20-vt-swap.rst`): the RTL of commit a915528 through the flow of commit d0bb794 to run 16's detailed route, repaired on its routed parasitics and again on a new global route of every net, routed again from those guides with no violation (run 19, `runs/19-second-pass.rst`, 3 h 58 min), and then given 176 threshold-voltage swaps that keep every wire in place (`make eco_vt`, stage scripts of commit e173da3). In the flow's extraction of its routed wires `core_clk` meets setup at SS by 0.91 ps and hold at FF by 2.7 ps, and every lane clock meets both (`runs/excerpts/20-vt-swap.txt`); 26 pins stay over the 0.32 ns slew limit in the flow's slow-corner report, on nets for whose drivers the stage found no faster twin. Before the swaps the same route read -23.7 ps on 173 endpoints (`runs/excerpts/19-route.txt`), and run 16's route as it came out -66.8 ps on 482. A sign-off run of every check but `bench`, `coverage` and `mutants` (whose RTL and bench have not changed since they passed in run 16's whole run) on run 20's GDS (`runs/excerpts/20-signoff.txt`) passes every timing item of `slack` in both modes at every corner, for the first time in the project: its worst setup slack is +0.9 ps (func, SS) and its worst hold slack +2.7 ps (FF, both modes), and its one failing item says that the pending row for `slack` must go, which it has. The same run passes `lock`, `size`, `structure`, `design`, `equiv`, `lvs`, `gatesim`, `drc` (122 of 609 windows), `rtl`, `crossings`, `power`, `placement`, `grid`, `ir`, `macros`, `parasitics` and `corners`, finds `antenna` N/A (the kit has no antenna rules), and keeps `electrical` open as listed: 6 pins over the 0.32 ns slew limit at SS, 24 at TT and 26 at FF, on nets for whose drivers the VT-swap stage found no faster twin. `clocks` passes every item too, with every one of the 20,517 clock pins within the 60 ps slew limit at TT (worst 51.9 ps), and its one failing item likewise asked that its pending row go, which it has; `sdc`, `constrained`, `exceptions` and `routing` pass. `goals` could not run, since the figures it reads come from the bench, which this run left out, and the run ended SIGNOFF FAIL on `slack`, `clocks` and `goals` for those reasons. A whole run with the pending list as it now stands has not been made. The last whole sign-off run, on run 16's GDS, and the history of the routed results of runs 16 to 19 are in the section after the targets.


Closed (runs 16 to 20 on the RTL of commit a915528, unless a line says otherwise):
- Timing (run 20): the sign-off command's `slack` passes in both modes at every corner on run 20's GDS, worst setup +0.9 ps (func, SS) and worst hold +2.7 ps (FF) (`runs/excerpts/20-signoff.txt`), as the flow's extraction reads (+0.91 ps, +2.7 ps, `runs/excerpts/20-vt-swap.txt`), after VT swaps that keep every wire on run 19's route.
- Clock-pin slew (run 20): every one of the 20,517 clock pins within the 60 ps limit at TT in the sign-off run, worst 51.9 ps (`runs/excerpts/20-signoff.txt`); run 19's repair had split the slow leaf nets with copies of their drivers; run 16 had 54 pins over, worst 249.0 ps, and run 17 32, worst 80.2 ps.
- Detailed routing of run 19's two-pass repair: no violation, in 3 h 58 min on 8 threads at a peak of 46.6 GB resident (`runs/excerpts/19-route.txt`).
- The routed repair's second route (run 17): no router violation, and `drc` and `lvs` pass on its GDS once it is filled from the database written before extraction, as `flow/eco_route.tcl` now writes it (`runs/excerpts/17-signoff-drc-lvs.txt`).
- RTL freeze at commit 6290438. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this freeze on. Four changes since: two for timing with their reports in the commit messages, the egress select copies (commit a458c2b) and the combine's registers on the clocks of their stages (commit a915528), and two fixes with a failing test each, the reset synchronizers (commit d58b852, `lane_write` and `reset_sync` unit benches) and the disabled lanes (commit 193bdf1, the disable probe of bench `race` and the model's tests). All twelve bench runs pass on each, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24, and `make lockstep` runs the new combine beside the frozen one (8 seeds of 1 M cycles, no mismatch; `make lockstep-bad` fails on a planted fault).
- Detailed routing of the RTL of commit a915528 (run 16): no violation, in 3 h 45 min on 8 threads at a peak of 45.3 GB resident, with jemalloc as the allocator; run 11 routed the frozen RTL in 2 h 39 min at 41.8 GB, and with the C library's allocator the router was on course to exceed the machine's memory.
- On run 20's routed design, with the SS and FF parasitics of its sign-off run (`runs/excerpts/20-own-checks.txt`): every Gray pointer bus within 100 ps of spread and 700 ps of delay (worst 35.7 ps and 156.4 ps), the `core_clk` mean insertion delay 316.4 ps against 350 ps, the shift simulation through all 12 chains of the routed netlist, the four-state simulation and the SLVT share (12.22%).
- On run 16's routed design, with the SS and FF parasitics of its sign-off run (`runs/excerpts/16-own-checks.txt`): every Gray pointer bus within 100 ps of spread and 700 ps of delay (worst 33.6 ps and 154.3 ps), the `core_clk` mean insertion delay 314.7 ps against 350 ps, the lane trees within both targets, the shift simulation through all 12 chains of the routed netlist, the four-state simulation and the SLVT share (11.64%). Run 11's routed design passed the same, but for its 85.6 ps of register skew.
- The whole RTL at full size, the reference model, the six model-made test cases and the twelve testbench runs, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24. `signoff run --only bench,coverage,mutants` passed on the frozen RTL: 28 of 30 mutants caught (93.3%) and 20 of 20 in control logic, 99.16% of lines and 98.0% of branches covered. On the RTL of commit a915528 the same run passes: 27 of 30 mutants caught (90%), 20 of 20 in control logic, 99.17% of lines and 98.03% of branches. Its three survivors have no better test yet (`doc/verification.rst`, Mutants).
- The six cases of the second plan review (design review, R18 to R23) each have a directed check in the twelve runs, and each check was seen to fail on a copy of the RTL with its fix taken out (`doc/verification.rst`, Review cases). The checks of R21 and R28 then used checkers bound inside the design, which the sign-off command does not allow in the bench; they were taken out, and those two rows now rest on port-level checks and the crossing check, with less reach, as the chapter says. Two findings came from them: the configuration hold (R28), now settled in the interface chapter as the design has it, and the reference model's cut rule (R29), now fixed, which moves the largest skew carried whole for 52-PRB sections from 1.31 us to 1.45 us.
- On run 11's routed design, in its sign-off run: `drc`, `lvs`, `equiv`, `gatesim`, `rtl`, `routing`, `macros`, `power` and `ir` pass, as they did on run 07's (73.2 mW; 1.95% of drop on VDD and 1.80% on VSS there); hold at SS and TT, shift setup, removal and the `scan_in` port buffers, which failed on run 07, now pass.
- The shift-mode constraints hold the resets released, which removed the shift setup and removal misses of the whole run; `sdc`, `constrained` and `exceptions` pass on run 07's database with the present constraints.
- Scan: twelve chains stitched by clock branch after placement (`flow/stitch.tcl`), each `scan_in` behind a buffer, and the shift simulation through every chain (`make scan-sim`) passes on the routed netlists of runs 07, 11 and 16 and fails on two planted faults (`make scan-sim-bad`).
- The clock tree's cluster diameter of 40 um keeps every clock pin within 65 ps of slew at SS after the tree of run 10, against 106 ps before.
- Global-route repair runs to its end (run 09: -121.2 ps before, -75.4 ps after, hold -1.8 ps), since the incremental session that stopped it with GRT-0228 now opens only around legalization.
- The global-route stage repairs twice, and the second pass brings the routed result back to the repair's own view (run 14: -376.8 ps after one pass, -72.2 ps after two, against -69.2 ps in the repair's view; hold from -39.5 ps to +10.0 ps).
- On run 16's routed GDS, in its whole sign-off run: `drc`, `lvs`, `equiv`, `gatesim`, `rtl`, `structure`, `crossings`, `macros`, `grid`, `placement`, `routing`, `parasitics`, `corners`, `power` (78.9 mW), `ir`, `sdc`, `constrained`, `exceptions`, `bench`, `coverage` and `mutants` pass, with the SLVT clock gates in place of the RTL's LVT cell.
- The mean insertion delay of `core_clk`: 333.1 ps after the tree on placement parasitics with SLVT clock buffers and gates, and 314.7 ps routed (run 16), against 350 ps.
- The Murphi models of the merge ordering (`make model`), the floorplan check, the four-state simulation and the SLVT share (8.1%).

Open, each listed in `signoff/pending`:
- The present RTL's timing and sign-off: run 22's route, filled as it came out, misses `core_clk` setup at SS by 38.95 ps on 493 endpoints in the flow's extraction (hold met); the routed repairs have not run on it, and the sign-off command has not run on its GDS (`handoff` in `signoff/pending` until the hand-off views come from a signed-off final database). Every layout figure in this list and in the sign-off results is of the RTL before the two fixes.
- `electrical`: on run 20's GDS the sign-off run reads 6 pins over the 0.32 ns slew limit at SS (worst 0.322 ns), 24 at TT and 26 at FF (worst 0.353 ns), in both modes, on nets for whose drivers the VT-swap stage found no faster twin, such as an SLVT BUFx24 that drives about 60 pins; a repair needs buffers and a new route. 94 pins over the 0.32 ns slew limit at SS, 43 at TT and 54 at FF on run 16's routed design (worst 0.365 ns), against 2,055 at SS on run 11. Run 17: 77 at SS, 42 at TT and 60 at FF (worst 0.374 ns), on three nets with the same pins as in run 16 whose second route was slower; the repair now works 15% below the limits.
- The clock trees: on run 20's routed design, with its sign-off run's parasitics, the `core_clk` registers' clock arrivals at SS spread over 114.3 ps (255.0 to 369.3 ps) and `rx_clk0`'s over 80.1 ps, 0.1 ps over the 80 ps target, where run 16's lane trees were within 75.8 ps and run 19's repair split six `rx_clk0` leaf nets (`runs/excerpts/20-own-checks.txt`). The `core_clk` registers' clock arrivals at SS spread over 114.6 ps on run 16's routed design (258.9 to 373.6 ps), against 80 ps, after 91.7 ps on placement parasitics; run 11's routed design read 85.6 ps. Two trials of clocking the earliest registers later after the tree did not narrow it (`runs/16-slvt-clock-tree.rst`). The other lane trees meet both targets.
- Size: 116,676 synthesized cells and 127,193 placed instances against the estimate of 50,000 (132,665 cells and 9,477 taps in run 16), with `SECTION_TAGS` at 4, the bottom of its range (`runs/00-first-synthesis.rst`).
- Lane skew: at `SECTION_TAGS` = 4 a lane that lags a full-rate partner with 52-PRB sections by more than 1.45 us is cut, short of the 1.6 to 1.95 us that the review cases ask for. Each cut copy is counted.

The figures below name their runs. Run 22's stage `grt_repair`, its detailed route, fill, GDS and hand-off views ran the flow scripts of commit 3eaea57 on run 21's global route, its routed repair those of commit 55fa64c (the same stage scripts), and its function checks the checkout of commit 2d03059. Run 21 ran the present RTL (commits d58b852 and 193bdf1) with the flow scripts of commit bbf2380 and the constraints of commit d58b852 from synthesis to global route, and its hand-off trial the scripts of commit 23232b5. Run 20's VT swaps ran `flow/eco_vt.tcl` and `flow/eco_vt_apply.tcl` of commit e173da3 on run 19's routed database, and its fill and GDS the scripts of that commit (`make gds FINISH_FROM=eco_vt`); its repair session is a trial whose script differs in its last part only, and the committed script chose the same 176 swaps on the same database (`runs/excerpts/20-vt-swap.txt`). Its sign-off run read the design, constraint and sign-off files of commit 8a40d71, the pending list included, which commit e173da3 left unchanged. Run 19's detailed route ran `flow/eco_route.tcl` of commit 478c4a6 on the database that its final repair wrote. Run 19's final repair ran the stage scripts of commit 478c4a6 on run 16's routed database, with the second repair round of commit 3ab5334 in its second pass, and its earlier versions those that `runs/19-second-pass.rst` names. Run 17 repaired run 16's routed database and routed it again with `flow/eco.tcl`, `flow/useful_skew.tcl`, `flow/clock_slew.tcl` and `flow/eco_route.tcl` of commit d3a34f9, and filled and streamed it with the scripts of commit 13c7865; its sign-off checks ran the checkout of commit 7b56ad7, whose design files are those of d0bb794 with the repair of d3a34f9, and its `drc` and `lvs` again, on a GDS that the fill and GDS scripts of commit 13c7865 wrote by hand from its database written before extraction (`build/flowG`), the checkout of commit 38dcc8c. The repair of `runs/excerpts/18-eco.txt` ran the stage scripts of commit 38dcc8c. Run 16 ran the RTL of commit a915528 with the flow scripts of commit d0bb794, the last commit whose files its results depend on up to the GDS, and its repair on the routed database ran `flow/eco.tcl` and `flow/useful_skew.tcl` of commit ad78fb5; its own checks and shift simulation ran the scripts of commit d0bb794, and its whole sign-off run the checkout of commit 42faa53, whose design files are those of d0bb794. Run 15 ran the flow scripts of commit daa3a38, and runs 12 to 14 earlier states of them that `runs/12-rebuild-and-retiming.rst` describes; run 12 used the frozen RTL, run 13 the RTL of commit a458c2b, and runs 14 to 20 that of commit a915528. Run 11 routed run 10's global route with `flow/detail_route.tcl` as it stands since commit 46cf363, and filled it with `flow/finish.tcl` of commit eaa947d; its repair ran `flow/eco.tcl` of that commit, with the detailed route still in the same session, and again with the later gated branches of commit 3c76a10. Run 07 used the RTL of commit 262ff7a and the flow scripts of commit 95b54ff; runs 09 and 10 the RTL of commit 6290438 and the flow scripts that their record names. The bench figures come from the present bench on the RTL of commit 6290438, and were read again on the RTL of commit a915528 on the replaced machine with `signoff run --only lock,design,bench,coverage,mutants`: all five pass, with `bench_prb_cycles` 7.99, `bench_latency_cycles` 24, 90% of mutants caught (100% in control logic), 99.17% of lines and 98.03% of branches covered. On the present RTL the present bench (`tb/run_bench.sh`, twelve runs) passes and reads 7.99 and 24, and `signoff run --only lock,design,bench,coverage,mutants` (run 22) passes all five, with the same figures, 99.17% of lines, 97.99% of branches and the same three surviving mutants.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Combined PRB interval | 8.0 core cycles | 7.99 | bench `workload` |
| Latency, last partner's /T/ to first PRB byte | 24 core cycles | 24 | bench `workload` and `lane_reset` |
| Elastic buffer peak fill at distinct ppm and phases | no overflow or underflow | 1 word on each lane, no overflow | bench `workload` |
| `core_clk` setup at placement (SS, ideal clocks) | -47 ps at this stage | -9.9 ps (run 21, present RTL), -14.4 ps (runs 15 and 16), -7.3 ps (run 12), -5.3 ps (run 05) | runs 21, 16, 15, 12, 05 |
| `core_clk` setup after the tree | 0 ps | -43.3 ps on 121 endpoints (run 21, present RTL), -31.6 ps (run 16), -37.7 ps (run 15), -48.1 ps (run 12, frozen RTL), -47.6 ps (run 10) | runs 21, 16, 15, 12, 10 |
| `core_clk` setup at global route, before repair | 0 ps | -95.0 ps (run 21, present RTL), -147.0 ps (run 16), -95.3 ps (run 15), -157.7 ps (run 12), -121.2 ps (run 09) | runs 21, 16, 15, 12, 09 |
| `core_clk` setup and hold at global route, after repair | 0 ps | -72.8 ps on 1,163 endpoints, +8.2 ps (run 21, present RTL); -57.5 ps on 98 endpoints, -6.6 ps (run 16); -55.0 ps on 404, +0.4 ps (run 15); -72.2 ps, +10.0 ps (run 14, two passes); -75.4 ps, -1.8 ps (run 09); -94.0 ps, -5.1 ps (run 10) | runs 21, 16, 15, 14, 09, 10 |
| `core_clk` setup and hold, routed, extracted | 0 ps | +0.9 ps, +2.7 ps at FF, every clock and mode met (sign-off `slack`, run 20); +0.91 ps, +2.7 ps (flow's extraction, run 20: run 19's route after VT swaps that keep every wire); -23.7 ps on 173 endpoints, +2.7 ps (run 19's route before the swaps); -67.7 ps on 184 endpoints, -21.0 ps at FF on 7 (flow's extraction, run 17, routed repair with the slew split by a new stage); -66.8 ps on 482 endpoints, -1.1 ps at FF on one (flow and sign-off's timing reports, run 16, no routed repair); -104.5 ps, -3.0 ps (run 11); -211.3 ps, -29.1 ps (sign-off, run 07) | runs 20, 19, 17, 16, 11, 07 |
| `core_clk` setup and hold after the routed ECO's second pass, on its new global route | 0 ps | -26.7 ps on 26 endpoints, +5.0 ps on every clock (run 19, figures on its global route's estimate; -53.2 ps without useful skew); routed since: see the row above | run 19 |
| `core_clk` setup after the routed ECO's repair, resizer's view | 0 ps | +0.004 ps, eight gated branches clocked later and 33 clock nets split (run 17, routed since: see the row above); -10.9 ps on 3 endpoints, not routed, six gated branches clocked later within the latest register arrival (run 16); -17.6 ps, not routed, with later clocks on nine gated branches that the skew target does not allow (run 11) | runs 17, 16, 11 |
| Hold at FF, after the tree and at global route | 0 ps | +1.6 ps, -17.3 ps | run 07 |
| `rx_clkN` setup | 0 ps | more than +888 ps, routed (run 16); more than +1,170 ps (run 07) | runs 16, 07 |
| Global route overflow | 0 | 0 | runs 16, 07, 10 |
| Detailed route violations | 0 | 0, after 3 h 58 min at 46.6 GB (run 19, the two-pass repair routed again); 0, after 4 h 3 min at 45.4 GB (run 17, the routed repair routed again); 0, after 3 h 45 min at 45.3 GB (run 16); 0, after 2 h 39 min at 41.8 GB (run 11); 0 (run 07) | runs 19, 17, 16, 11, 07 |
| DRC markers beyond the rules that stock blocks break | 0 | 0 in 122 of 609 windows (run 20); 0 in 122 of 609 windows on run 17's GDS from its database written before extraction, 32,112 and 22 wires missing on the one from its database written after (run 17); 0 in 122 of 609 windows (run 16); 0 in 112 of 560 (run 07) | runs 20, 17, 16, 07, sign-off `drc` |
| Clock-pin slew | 60 ps at TT | 51.9 ps, none over (run 20); 80.2 ps, 32 pins over (run 17); 249.0 ps, 54 pins over (run 16, sign-off `clocks`); within the limit (run 11); 75.4 ps (run 07) | runs 20, 17, 16, 11, 07 |
| Power, sustained workload at SS | none set | 79.4 mW (run 20); 78.9 mW (run 16); 73.2 mW (run 07) | runs 20, 16, 07, sign-off `power` |
| Insertion delay and skew, `core_clk` | 350 ps, 80 ps | 316.4 ps, 114.3 ps (run 20); 314.7 ps, 114.6 ps (run 16); 347.6 ps, 85.6 ps (run 11); 359.8 ps, 94.3 ps (run 07) | runs 20, 16, 11, 07, routed, `scripts/clock_tree_report.tcl` |
| Mean insertion delay of `core_clk` after the tree, placement parasitics | 350 ps | 341.1 ps (run 21, present RTL), 333.1 ps (run 16, SLVT tree), 388.5 ps (run 15), 373.5 ps (run 12) | tree stage report |
| Register arrival spread of `core_clk` after the tree, placement parasitics | 80 ps | 70.4 ps (run 21, present RTL), 91.7 ps (run 16) | `scripts/gate_branch_arrivals.tcl` |
| Insertion delay and skew, `rx_clkN` | 350 ps, 80 ps | 245.5 ps and 80.1 ps at worst, both on `rx_clk0`, 0.1 ps over (run 20); 236.0 ps and 75.8 ps at worst (run 16); 165.3 ps, 31.1 ps (run 11) | runs 20, 16, 11, routed |
| Starting utilization | 52% | 51.87% | run 05 floorplan |
| Die | height 1.4 x width | 199.8 x 279.72 um | run 05 floorplan |
| SLVT share | at most 25% | 12.22%, routed (run 20); 11.64%, routed (run 16); 8.83% (run 11) | runs 20, 16, 11, `scripts/slvt_share.tcl` |
| Gray bus spread and delay, SS and FF | 100 ps, 700 ps | 35.7 ps, 156.4 ps (run 20); 33.6 ps, 154.3 ps (run 16); 58.3 ps, 159.6 ps (run 11) | runs 20, 16, 11, routed, `scripts/gray_bus_report.tcl` |
| Static IR drop | 2% per rail | 1.95% VDD, 1.80% VSS | run 07, sign-off `ir` |
| Scan chains | shift through every chain | 12 of 12 | `make scan-sim` on the routed netlists of runs 20, 16 and 11 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20); 93.3% and 100% on the frozen RTL | `signoff run --only lock,design,bench,coverage,mutants`, RTL of commit a915528 with the present bench |
| Line and branch coverage | 90% | 99.17%, 98.03% | same run |

## How the routed results came

Run 16 (`runs/16-slvt-clock-tree.rst`) took the RTL of commit a915528 from synthesis to a routed, filled GDS with the flow of commit d0bb794: the detailed route ended with no violation after 3 h 45 min on 8 threads (`runs/excerpts/16-route.txt`). As routed, with no repair on routed parasitics, `core_clk` misses setup by 66.8 ps on 482 endpoints at SS (TNS -4.8 ns) and hold by 1.1 ps on one endpoint at FF, the same in the flow's extraction and in the sign-off command's timing reports; the worst paths end in the combine's bank registers. Run 11 on the frozen RTL had missed by 104.5 ps on 886 endpoints. Run 17 (`runs/17-routed-repair.rst`) repaired that routed database (`ECO_USEFUL_SKEW=1 make eco`, flow scripts of commit d3a34f9): eight gated branches clocked later, 33 clock leaf nets split for slew by a new buffer stage in front of their far registers, then slew, setup and hold repair, for +0.004 ps in the resizer's view (`runs/excerpts/17-eco.txt`). Routed again from its guides (`make eco_route`, no violation, 4 h 14 min at 45.4 GB), filled and streamed, it reads setup -67.7 ps on 184 endpoints at SS (TNS -1.8 ns, from -4.8 ns on 482) and hold -21.0 ps on 7 `core_clk` endpoints and -2.2 ps on one `rx_clk1` endpoint at FF, in the flow's extraction (`runs/excerpts/17-route.txt`). The worst paths run between registers that the split put behind a new stage and their neighbours, clocked 69 to 83 ps apart, which the repair could not see, since a split net loses its extracted parasitics. The split now copies the leaf driver instead, so that the far registers stay at the same depth of the tree; that version has not been routed. Sign-off checks on run 17's GDS (`runs/excerpts/17-signoff-partial.txt`): `equiv`, `parasitics` and `corners` pass; `slack` reads the same setup and hold misses at SS, TT and FF; `electrical` has 77 pins over 0.32 ns at SS on three nets that the second route made slower; `clocks` has 32 pins over 60 ps at TT, worst 80.2 ps, against 54 and 249.0 ps on run 16. Its first GDS failed `drc` and `lvs`, because the fill stage read a database written after extraction, which had lost part of the router's wiring; filled from the database written before extraction, the same route passes both (`runs/excerpts/17-signoff-drc-lvs.txt`), and the routed repair now writes it so. Run 19 (`runs/19-second-pass.rst`) adds a second repair pass to the routed ECO, `make eco_grt` (`flow/eco_grt.tcl`): after the first pass on the extracted wires, every signal wire comes off, every net is routed globally again, the clock leaf nets that are still slow are split (one cut a net, with a copy of the leaf driver at the same depth of the tree), and slew, setup and hold are repaired on that route's estimate, in two rounds. On run 16's routed database it reads setup -26.7 ps on 26 endpoints at SS (TNS -0.26 ns), hold +5.0 ps on every clock at FF, 2 register clock pins over 52 ps at SS (worst 60.4 ps) and no pin over its slew limit, all on the global route's estimate, which read 9 ps optimistic on setup against run 16's routed result (`runs/excerpts/19-eco-final.txt`). Three earlier versions failed and are recorded in `runs/excerpts/19-eco-grt.txt`: a split into many groups that overloaded lane 0's tree (inputs up to 733 ps), a split of every clock net that broke the `core_clk` trees, and a resizer that refused to repair after the split (EST-0104) until an estimate on placement came between. The detailed route (`make eco_route`, over four hours) of its one-round version was started and stopped after the router's first pass, since it would not have ended within the session; it has no result. The two-round database was routed in a later session with no violation, and reads setup -23.7 ps on 173 endpoints at SS and hold +2.7 ps at FF, met on every clock, in the flow's extraction (`runs/excerpts/19-route.txt`); run 20's VT swaps then took it to the result in the Status section.

A whole `signoff run signoff/guava_ulc.toml --record` on run 16's GDS (`runs/excerpts/16-signoff-whole.txt`, figures in `runs/signoff.csv`) ended SIGNOFF FAIL: 25 checks passed (among them `drc`, `lvs`, `equiv`, `gatesim`, `rtl`, `routing`, `ir`, `power` at 78.9 mW, `crossings`, `sdc`, `constrained`, `exceptions`, `bench`, `coverage` and `mutants`); `slack` and `electrical` are open as listed, and `clocks` failed on an unlisted miss, now listed: 54 of 20,517 clock pins over the 60 ps slew limit at TT, worst 249.0 ps at a register of lane 3's receiver, on an `rx_clk3` net whose BUFx16f drives 15 pins up to about 107 um away. The sign-off run's TT table shows the others at the port registers of every lane's receiver and at registers of the combine, reader, egress and control on `core_clk`. Run 11's tree had every clock pin within the limit. The flow then repaired no clock net after the tree, and the constraints give it no clock-path slew limit to work to; since run 17 the repair on the routed database splits the slow leaf nets (`flow/clock_slew.tcl`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `ulc_pkg` |
| `tb/` | top-level testbench, cell models for simulation, four-state simulation |
| `model/` | bit-exact reference model, case generator, Murphi models of the merge ordering |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and `flow.mk` |
| `scripts/` | own checks and measurements, CI script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, verification, ordering model |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools that it and the flow use where they are installed: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `libjemalloc2`, which the detailed-routing stages load. Python 3 with pytest runs the reference model's tests, and `rumur` (Debian) runs the Murphi models. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | reference model self-tests, the four unit benches (`make unit`) and the twelve testbench runs |
| `make ci` | what CI runs: the model tests, `signoff run --only lock,design,bench,coverage,mutants` (on 7 cores, beside the flow), the flow through placement with its entry checks (8 threads), `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` |
| `make model` | the Murphi models of the merge ordering (outside CI) |
| `make place` | synthesis, scan flop swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make floorcheck` | the floorplan and scan check on the placed database |
| `make stitch`, `make cts`, `make global_route`, `make grt_repair`, `make route`, `make eco`, `make eco_grt`, `make eco_route`, `make finish`, `make gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing with repair, a new global route of every net with the clock leaf split (two rounds), later clocks for gated branches and a second repair (`flow/eco_grt.tcl` with `GRT_STAGE=grt_repair`), detailed routing, repair on the routed database (later clocks for gated branches that launch with slack to spare, then slew, setup and hold repair) with new guides for the touched nets, a second repair on a new global route of every net (clock leaf split, slew, setup and hold), the whole design's detailed route again from its guides, filler and final database, GDS. `make finish FINISH_FROM=route` fills the detailed route as it came out, with no repair on routed parasitics |
| `make eco_vt` | setup repair on the routed database by threshold-voltage swaps alone, which keep every wire: chosen in one session, applied to a fresh copy of `eco.odb` in another, checked for footprint, nets, wires, hold and setup; `make finish` and `make gds` start from its `eco_vt.odb` by default |
| `make handoff` | the hand-off views from `final.odb`, `final.spef` and `final.gds` into `build/flow/handoff/`: GDS, abstract LEF with the PLL keep-out open, Liberty at SS and at FF (each from a session with only its corner loaded), netlist, SPEF, SDC and pin order, then a check of every view against the database's ports |
| `make handoff_bad` | the hand-off check on five planted faults, each of which it must stop on |
| `make eco_vt_bad` | the same stage on a planted size-up and on a planted exchange of two input nets, each of which it must stop on |
| `make signoff` | the whole flow to GDS, then `signoff run` in every mode, the own checks and the shift simulation, with the time of each stage |
| `make own-checks`, `make scan-sim` | the project's own measurements (`doc/own_checks.rst`) |

`build/` holds every generated file. The test command of CI is `make ci`, which `.ci/run` calls.
