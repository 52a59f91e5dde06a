# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

![routed design](doc/figures/route.png)

Routed and filled design of run 16 (`runs/16-slvt-clock-tree.rst`), the present RTL, as the detailed route left it with no repair on routed parasitics, drawn by `scripts/layout_dump.tcl` and `scripts/layout_picture.py` from that run's `final.odb`: macros dark grey, lane receivers orange, elastic buffers yellow, parsers green, reorder buffers blue, merge red, reader purple, combine brown, egress cyan, control olive, filler, decap and cells without a unit name light grey, and the PLL keep-out outlined at the north-east corner. The same run's placed design after its global route and repair, drawn the same way from its `global_route.odb`, is in `doc/figures/place.png`.

## Status

The design is not signed off. The databases of runs 07 to 11 were lost with the machine that held them, and those of runs 12 to 15 with the next. Runs 12 to 15 (`runs/12-rebuild-and-retiming.rst`) built the design again from synthesis to global route, with two RTL changes after the freeze, each taken from the timing reports: copies of the egress read pointer and word offset for each 16 bits of the payload (commit a458c2b), and the combine's exponent and gain registers moved onto the clocks of the stages that they feed (commit a915528). No database of the present RTL has been routed in detail. Run 16 (`runs/16-slvt-clock-tree.rst`) built the present RTL once more from synthesis, with SLVT clock buffers and clock gates: the tree's mean insertion delay fell from 388.5 ps (run 15) to 333.1 ps, and at global route with both repair passes setup reads -57.5 ps on 98 endpoints (TNS -1.4 ns, against -55.0 ps on 404 and -4.7 ns in run 15) and hold -6.6 ps on one endpoint (`runs/excerpts/16-global-route.txt`). Every one of the ten worst paths is in the combine's bank and difference registers, with lane 2's bank branch clocked early. Run 16's global route is the database that the detailed route starts from; the router takes close to three hours and the whole machine, and has not been started on it. Run 11 (`runs/11-route-and-eco.rst`), on the frozen RTL of commit 6290438, remains the last routed, filled and GDS-written design, and the figures of its sign-off run below stand for the checks that need a routed database; its database is lost as well.

Run 11 was routed in detail with no violation. On its extracted parasitics `core_clk` setup missed by 104.5 ps and hold at FF by 3.0 ps, the same in the flow's timing (886 failing endpoints) and in the sign-off command's timing reports (887). A whole `signoff run` of run 11 (`runs/excerpts/11-signoff-whole.txt`) ended every check but `mutants`, whose bench was still building when the run was stopped to free the machine: `drc`, `lvs`, `equiv`, `gatesim`, `rtl`, `routing`, `power`, `ir`, `bench`, `coverage`, `sdc`, `constrained`, `exceptions` and the structural checks passed; `clocks` found every clock pin within its limits; `slack` was open on func setup at SS and hold at FF alone, and `electrical` on slew alone. The whole run of run 07 (`runs/07-scan-and-route.rst`) is the earlier record in `runs/signoff.csv`.

Closed:
- RTL freeze at commit 6290438. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this freeze on. Two changes since, both for timing with their reports in the commit messages: the egress select copies (commit a458c2b) and the combine's registers on the clocks of their stages (commit a915528). All twelve bench runs pass on each, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24, and `make lockstep` runs the new combine beside the frozen one (8 seeds of 1 M cycles, no mismatch; `make lockstep-bad` fails on a planted fault).
- Detailed routing of the frozen RTL (run 11): no violation, in 2 h 39 min on 8 threads at a peak of 41.8 GB, with jemalloc as the allocator; with the C library's allocator the router was on course to exceed the machine's memory.
- On run 11's routed design, with the sign-off command's SS and FF parasitics: every Gray pointer bus within 100 ps of spread and 700 ps of delay (worst 58.3 ps and 159.6 ps), the `core_clk` mean insertion delay 347.6 ps against 350 ps, the lane trees within both targets, the shift simulation through all 12 chains of the routed netlist, the four-state simulation and the SLVT share (8.83%).
- Clock-pin slew (`clocks`): every clock pin of run 11's routed design within the limits in the sign-off run, with the 40 um cluster diameter of the tree; run 07 had 47 pins over 60 ps at TT.
- The whole RTL at full size, the reference model, the six model-made test cases and the twelve testbench runs, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24. `signoff run --only bench,coverage,mutants` passed on the frozen RTL: 28 of 30 mutants caught (93.3%) and 20 of 20 in control logic, 99.16% of lines and 98.0% of branches covered. On the present RTL (commit a915528) the same run passes: 27 of 30 mutants caught (90%), 20 of 20 in control logic, 99.17% of lines and 98.03% of branches. Its three survivors have no better test yet (`doc/verification.rst`, Mutants).
- The six cases of the second plan review (design review, R18 to R23) each have a directed check in the twelve runs, and each check was seen to fail on a copy of the RTL with its fix taken out (`doc/verification.rst`, Review cases). The checks of R21 and R28 then used checkers bound inside the design, which the sign-off command does not allow in the bench; they were taken out, and those two rows now rest on port-level checks and the crossing check, with less reach, as the chapter says. Two findings came from them: the configuration hold (R28), now settled in the interface chapter as the design has it, and the reference model's cut rule (R29), now fixed, which moves the largest skew carried whole for 52-PRB sections from 1.31 us to 1.45 us.
- On run 11's routed design, in its sign-off run: `drc`, `lvs`, `equiv`, `gatesim`, `rtl`, `routing`, `macros`, `power` and `ir` pass, as they did on run 07's (73.2 mW; 1.95% of drop on VDD and 1.80% on VSS there); hold at SS and TT, shift setup, removal and the `scan_in` port buffers, which failed on run 07, now pass.
- The shift-mode constraints hold the resets released, which removed the shift setup and removal misses of the whole run; `sdc`, `constrained` and `exceptions` pass on run 07's database with the present constraints.
- Scan: twelve chains stitched by clock branch after placement (`flow/stitch.tcl`), each `scan_in` behind a buffer, and the shift simulation through every chain (`make scan-sim`) passes on the routed netlists of runs 07 and 11 and fails on two planted faults (`make scan-sim-bad`).
- The clock tree's cluster diameter of 40 um keeps every clock pin within 65 ps of slew at SS after the tree of run 10, against 106 ps before.
- Global-route repair runs to its end (run 09: -121.2 ps before, -75.4 ps after, hold -1.8 ps), since the incremental session that stopped it with GRT-0228 now opens only around legalization.
- The global-route stage repairs twice, and the second pass brings the routed result back to the repair's own view (run 14: -376.8 ps after one pass, -72.2 ps after two, against -69.2 ps in the repair's view; hold from -39.5 ps to +10.0 ps).
- On run 16's global-route database, with its SLVT clock gates in place of the RTL's LVT cell, the sign-off command's `equiv`, `structure`, `crossings`, `gatesim` and `rtl` pass (`runs/excerpts/16-logic-checks.txt`; not a sign-off result, since that database is neither routed nor filled).
- The mean insertion delay of `core_clk` after the tree: 333.1 ps on placement parasitics with SLVT clock buffers and gates (run 16), against 350 ps; not yet measured routed.
- The Murphi models of the merge ordering (`make model`), the floorplan check, the four-state simulation and the SLVT share (8.1%).

Open, each listed in `signoff/pending`:
- Timing. At global route, with the present RTL and flow: setup -57.5 ps on 98 endpoints (TNS -1.4 ns) and hold -6.6 ps on one endpoint after both repair passes (run 16, `runs/excerpts/16-global-route.txt`), all ten worst in the combine's bank and difference registers; the worst, `products[266]` into `g_bank[2].stored[26]`, has about 73 ps of clock skew against it on a data path that would meet the period alone. Run 15, with the LVT tree, read -55.0 ps on 404 endpoints (TNS -4.7 ns) and +0.4 ps of hold. After run 16's tree, setup was -31.6 ps on 534 endpoints and hold +4.1 ps. `flow/useful_skew.tcl` now takes a ceiling on the clock arrival of the branches that it delays, and the repair on the routed database (`ECO_USEFUL_SKEW=1`) passes the latest `core_clk` register arrival as that ceiling, so that early branches can be clocked later without widening the spread; that stage has not run with it. A trial on run 16's global route (in the run's record) held the ceiling, but routed the whole design afresh and read -270.7 ps there, so it is no fair view of the stage's own routes. Routed, only the frozen RTL has a figure: run 11, setup -104.5 ps on 886 endpoints at SS and hold -3.0 ps at FF, extracted. The next runs are the detailed route of run 16's global route (close to three hours on 8 threads, about 42 GB), its fill and a whole sign-off run, and then the repair on the routed database with `ECO_USEFUL_SKEW=1`.
- `electrical`: on run 11, 2,055 pins over the 0.32 ns slew limit at SS in the sign-off command's timing reports. The tree stage now repairs 20% below the limit and the global-route stage repairs slew and capacitance on the routed estimate (32 nets in run 13, 62 in run 14, 95 and then 34 in run 16's two passes); no routed figure yet.
- The `core_clk` tree: the registers' late clock arrival at SS spreads over 91.7 ps after the SLVT tree of run 16 (306.1 to 397.8 ps, placement parasitics, `runs/excerpts/16-tree.txt`), against 80 ps, and over 89.4 ps after the LVT tree of run 12; the own check read 85.6 ps of register skew on run 11's routed design. The spread lies between gated branches and within them. The lane trees meet both targets.
- Size: 116,676 synthesized cells and 127,193 placed instances against the estimate of 50,000 (132,665 cells and 9,477 taps at run 16's global route), with `SECTION_TAGS` at 4, the bottom of its range (`runs/00-first-synthesis.rst`).
- Lane skew: at `SECTION_TAGS` = 4 a lane that lags a full-rate partner with 52-PRB sections by more than 1.45 us is cut, short of the 1.6 to 1.95 us that the review cases ask for. Each cut copy is counted.

The figures below name their runs. Run 16 ran the present RTL (commit a915528) with the flow scripts of commit d0bb794, the last commit whose files its results depend on. Run 15 ran the flow scripts of commit daa3a38, and runs 12 to 14 earlier states of them that `runs/12-rebuild-and-retiming.rst` describes; run 12 used the frozen RTL, run 13 the RTL of commit a458c2b, and runs 14 and 15 that of commit a915528, the present RTL. Run 11 routed run 10's global route with `flow/detail_route.tcl` as it stands since commit 46cf363, and filled it with `flow/finish.tcl` of commit eaa947d; its repair ran `flow/eco.tcl` of that commit, with the detailed route still in the same session, and again with the later gated branches of commit 3c76a10. Run 07 used the RTL of commit 262ff7a and the flow scripts of commit 95b54ff; runs 09 and 10 the RTL of commit 6290438 and the flow scripts that their record names. The bench figures come from the present bench on the RTL of commit 6290438, and were read again on the present RTL (commit a915528) on the replaced machine with `signoff run --only lock,design,bench,coverage,mutants`: all five pass, with `bench_prb_cycles` 7.99, `bench_latency_cycles` 24, 90% of mutants caught (100% in control logic), 99.17% of lines and 98.03% of branches covered.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Combined PRB interval | 8.0 core cycles | 7.99 | bench `workload` |
| Latency, last partner's /T/ to first PRB byte | 24 core cycles | 24 | bench `workload` and `lane_reset` |
| Elastic buffer peak fill at distinct ppm and phases | no overflow or underflow | 1 word on each lane, no overflow | bench `workload` |
| `core_clk` setup at placement (SS, ideal clocks) | -47 ps at this stage | -14.4 ps (runs 15 and 16), -7.3 ps (run 12), -5.3 ps (run 05) | runs 16, 15, 12, 05 |
| `core_clk` setup after the tree | 0 ps | -31.6 ps (run 16), -37.7 ps (run 15), -48.1 ps (run 12, frozen RTL), -47.6 ps (run 10) | runs 16, 15, 12, 10 |
| `core_clk` setup at global route, before repair | 0 ps | -147.0 ps (run 16), -95.3 ps (run 15), -157.7 ps (run 12), -121.2 ps (run 09) | runs 16, 15, 12, 09 |
| `core_clk` setup and hold at global route, after repair | 0 ps | -57.5 ps on 98 endpoints, -6.6 ps (run 16); -55.0 ps on 404, +0.4 ps (run 15); -72.2 ps, +10.0 ps (run 14, two passes); -75.4 ps, -1.8 ps (run 09); -94.0 ps, -5.1 ps (run 10) | runs 16, 15, 14, 09, 10 |
| `core_clk` setup and hold, routed, extracted | 0 ps | -104.5 ps, -3.0 ps at FF (flow and sign-off's timing reports, run 11); -211.3 ps, -29.1 ps (sign-off, run 07) | runs 11, 07 |
| `core_clk` setup after the routed ECO's repair, resizer's view | 0 ps | -17.6 ps, not routed, with later clocks on nine gated branches that the skew target does not allow | run 11 |
| Hold at FF, after the tree and at global route | 0 ps | +1.6 ps, -17.3 ps | run 07 |
| `rx_clkN` setup | 0 ps | more than +1,170 ps | run 07 |
| Global route overflow | 0 | 0 | runs 16, 07, 10 |
| Detailed route violations | 0 | 0, after 2 h 39 min at 41.8 GB (run 11); 0 (run 07) | runs 11, 07 |
| DRC markers beyond the rules that stock blocks break | 0 | 0 in 112 of 560 windows | run 07, sign-off `drc` |
| Clock-pin slew | 60 ps at TT | within the limit (run 11, sign-off `clocks`); 75.4 ps (run 07, sign-off) | runs 11, 07 |
| Power, sustained workload at SS | none set | 73.2 mW | run 07, sign-off `power` |
| Insertion delay and skew, `core_clk` | 350 ps, 80 ps | 347.6 ps, 85.6 ps (run 11); 359.8 ps, 94.3 ps (run 07) | routed, `scripts/clock_tree_report.tcl` |
| Mean insertion delay of `core_clk` after the tree, placement parasitics | 350 ps | 333.1 ps (run 16, SLVT tree), 388.5 ps (run 15), 373.5 ps (run 12) | tree stage report |
| Register arrival spread of `core_clk` after the tree, placement parasitics | 80 ps | 91.7 ps (run 16) | `scripts/gate_branch_arrivals.tcl` |
| Insertion delay and skew, `rx_clkN` | 350 ps, 80 ps | 165.3 ps, 31.1 ps at worst | run 11, routed |
| Starting utilization | 52% | 51.87% | run 05 floorplan |
| Die | height 1.4 x width | 199.8 x 279.72 um | run 05 floorplan |
| SLVT share | at most 25% | 8.83%, routed | run 11, `scripts/slvt_share.tcl` |
| Gray bus spread and delay, SS and FF | 100 ps, 700 ps | 58.3 ps, 159.6 ps | run 11, routed, `scripts/gray_bus_report.tcl` |
| Static IR drop | 2% per rail | 1.95% VDD, 1.80% VSS | run 07, sign-off `ir` |
| Scan chains | shift through every chain | 12 of 12 | `make scan-sim` on the routed netlist of run 11 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20); 93.3% and 100% on the frozen RTL | `signoff run --only lock,design,bench,coverage,mutants`, RTL of commit a915528 with the present bench |
| Line and branch coverage | 90% | 99.17%, 98.03% | same run |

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
| `make test` | reference model self-tests and the twelve testbench runs |
| `make ci` | what CI runs: the model tests, `signoff run --only lock,design,bench,coverage,mutants` (on 7 cores, beside the flow), the flow through placement with its entry checks (8 threads), `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` |
| `make model` | the Murphi models of the merge ordering (outside CI) |
| `make place` | synthesis, scan flop swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make floorcheck` | the floorplan and scan check on the placed database |
| `make stitch`, `make cts`, `make global_route`, `make route`, `make eco`, `make eco_route`, `make finish`, `make gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing with repair, detailed routing, repair on the routed database (later clocks for gated branches that launch with slack to spare, then slew, setup and hold repair) with new guides for the touched nets, the whole design's detailed route again from guides, filler and final database, GDS. `make finish FINISH_FROM=route` fills the detailed route as it came out, with no repair on routed parasitics |
| `make signoff` | the whole flow to GDS, then `signoff run` in every mode, the own checks and the shift simulation, with the time of each stage |
| `make own-checks`, `make scan-sim` | the project's own measurements (`doc/own_checks.rst`) |

`build/` holds every generated file. The test command of CI is `make ci`, which `.ci/run` calls.
