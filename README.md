# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

![routed design](doc/figures/route.png)

Routed and filled design of run 07 (`runs/07-scan-and-route.rst`), drawn by `scripts/layout_dump.tcl` and `scripts/layout_picture.py` from `build/flow/final.odb`: macros dark grey, lane receivers orange, elastic buffers yellow, parsers green, reorder buffers blue, merge red, reader purple, combine brown, egress cyan, control olive, filler, decap and cells without a unit name light grey, and the PLL keep-out outlined at the north-east corner. The placed design of run 05 is in `doc/figures/place.png`.

## Status

The design is not signed off. Run 07 (`runs/07-scan-and-route.rst`) took the placement of run 05 through scan stitching, the clock tree, global routing with no overflow, detailed routing with no violation, filler and GDS, with the flow scripts of commit 95b54ff. A whole `signoff run` of that database in both modes was started, and its DRC check (112 windows, about 9 an hour) kept it from ending within the session. Of its checks, lock, size, placement, design, grid, crossings, equiv, lvs, bench, power, macros, parasitics, corners, coverage and ir pass, and structure, slack and electrical fail, as listed below. The RTL has changed since (commit 6290438, clock-gate enable and counter paths), and its own run 08 (`runs/08-rtl-timing.rst`) reached global routing with no overflow, setup -50.3 ps after the tree and -125.5 ps at global route, against -88.2 ps and -161.0 ps in run 07.

Closed:
- RTL freeze at commit 6290438. The setup misses that remain after the tree in run 08 (-50.3 ps) are taken as work for the clock tree, repair and placement, since the largest part of the combine's miss is skew between its gated branches and run 08 ran no repair at global route. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI from this freeze on.
- The whole RTL at full size, the reference model, the six model-made test cases and the twelve testbench runs. `signoff run --only lock,design,bench` passes, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24.
- Coverage over the twelve runs: 99.16% of lines and 98.0% of branches, against 90% (`signoff run --only coverage` on commit 6290438).
- `equiv`, `lvs`, `power`, `macros` and `crossings` pass on the routed design of run 07, and `ir` passes with 1.95% of drop on VDD and 1.80% on VSS against 2%, from the bumps that the specification states. The project's own estimate had read 2.68% for that grid, and the denser grid of the specification, now in the flow, leaves more margin.
- Scan: twelve chains stitched by clock branch after placement (`flow/stitch.tcl`), and the shift simulation through every chain (`make scan-sim`) passes on the stitched netlist and fails on two planted faults (`make scan-sim-bad`).
- `signoff run --early` on the placed database passes lock, placement, constrained, exceptions and sdc in both modes.
- The Murphi models of the merge ordering (`make model`), whose findings are in the specification and the review table.
- The floorplan check, the four-state simulation and the SLVT share (8.1%).
- The Gray pointer buses on the routed design of run 07, from the sign-off run's extracted parasitics at SS and FF: every bus within 100 ps of spread and 700 ps of delay (`runs/excerpts/07-gray-buses.txt`).
- The shift simulation through all 12 chains on the routed netlist of run 07 (`runs/excerpts/07-scan-shift.txt`).

Open, each listed in `signoff/pending`:
- `mutants`: 25 of 30 caught over all modules (83.3%, against 85%) and 18 of 20 in control logic, on commit 6290438 with the final bench. The survivors are listed in `doc/verification.rst`.
- Size: 116,676 synthesized cells and 127,193 placed instances against the estimate of 50,000. `SECTION_TAGS` is 4, the bottom of its range (`runs/00-first-synthesis.rst`), and 4 tags carry less lane skew than the plan's 1.95 us.
- Timing: `core_clk` setup is -88.2 ps after the tree, -161.0 ps on global-route parasitics and -211.3 ps on the routed design's extracted parasitics, with hold -23.4 ps on 19 endpoints, by the flow's own reports; run 07 ran no repair after the tree. The worst paths are high-fanout selects left unrepaired (the parsers' aligner, the combine's exponent select), the tag-queue entries, the counters' carry and the merge clock gate enable.
- The `core_clk` tree: 359.8 ps of mean insertion delay and 94.3 ps of register skew on the routed design of run 07 with extracted parasitics, against 350 ps and 80 ps (`runs/excerpts/07-clock-trees.txt`). The lane trees meet both targets.
- Sign-off `slack` on run 07: `func` setup -211.3 ps at SS on 3,686 endpoints and hold -29.1 ps on 3; in `shift`, setup -1,844 ps from the lane resets, a fault of `constraints/shift.sdc` whose 700 ps bound includes the ports' 2,000 ps input delay, and removal -208 ps from `core_rst_n`.
- Sign-off `electrical` on run 07: 1,673 pins over the 0.32 ns slew limit, and six `scan_in` ports with no buffer, because the port buffers go in before the chains are stitched.
- `drc` on run 07: 500 to 1,200 markers in each of the first 9 of 112 windows, mostly via enclosure rules on M3 to M8; not yet traced. `structure` failed on 16 unread `st_time` bits and 4 constant `m_axis_tkeep` bits, which are by design and are now listed under `[[allow]]`.
- Not finished: `drc`, `routing`, `clocks`, `sdc`, `constrained`, `exceptions`, `gatesim`, `rtl`, `faults`, `goals` and `record` on run 07, and `runs/signoff.csv`, which needs a whole run.

The figures below come from run 07 (flow scripts of commit 95b54ff, RTL of commit 262ff7a) and the bench of commit 6290438.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Combined PRB interval | 8.0 core cycles | 7.99 | bench `workload` |
| Latency, last partner's /T/ to first PRB byte | 24 core cycles | 24 | bench `workload` and `lane_reset` |
| Elastic buffer peak fill at distinct ppm and phases | no overflow or underflow | 1 word on each lane, no overflow | bench `workload` |
| `core_clk` setup at placement (SS, ideal clocks) | -47 ps at this stage | -5.3 ps | run 05 |
| `core_clk` setup after the tree | 0 ps | -88.2 ps | run 07 |
| `core_clk` setup at global route, before repair | 0 ps | -161.0 ps (run 07), -125.5 ps (run 08) | runs 07, 08 |
| `core_clk` setup and hold, routed, extracted | 0 ps | -211.3 ps, -23.4 ps | run 07, `flow/finish.tcl` |
| Hold at FF, after the tree and at global route | 0 ps | +1.6 ps, -17.3 ps | run 07 |
| `rx_clkN` setup | 0 ps | more than +1,170 ps | run 07 |
| Global route overflow | 0 | 0 | run 07 |
| Detailed route violations | 0 | 0, after 2 h 43 min at 44.5 GB | run 07 |
| Insertion delay and skew, `core_clk` | 350 ps, 80 ps | 359.8 ps, 94.3 ps | run 07, routed, `scripts/clock_tree_report.tcl` |
| Insertion delay and skew, `rx_clkN` | 350 ps, 80 ps | 171.0 ps, 32.5 ps at worst | run 07, routed |
| Starting utilization | 52% | 51.87% | run 05 floorplan |
| Die | height 1.4 x width | 199.8 x 279.72 um | run 05 floorplan |
| SLVT share | at most 25% | 8.1% after the tree | run 07, `flow/timing_report.tcl` |
| Gray bus spread and delay, SS and FF | 100 ps, 700 ps | 83.7 ps, 186.6 ps | run 07, routed, `scripts/gray_bus_report.tcl` |
| Static IR drop | 2% per rail | 1.95% VDD, 1.80% VSS | run 07, sign-off `ir` |
| Scan chains | shift through every chain | 12 of 12 | `make scan-sim` on the routed netlist of run 07 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 83.3%, 90% | `signoff run --only mutants`, commit 6290438 |
| Line and branch coverage | 90% | 99.16%, 98.0% | `signoff run --only coverage`, commit 6290438 |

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

The project needs the machine's `signoff` command, which is its sign-off, and the tools that it and the flow use where they are installed: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 with pytest runs the reference model's tests, and `rumur` (Debian) runs the Murphi models. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | reference model self-tests and the twelve testbench runs |
| `make ci` | what CI runs: the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its entry checks, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` |
| `make model` | the Murphi models of the merge ordering (outside CI) |
| `make place` | synthesis, scan flop swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make floorcheck` | the floorplan and scan check on the placed database |
| `make stitch`, `make cts`, `make global_route`, `make route`, `make finish`, `make gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing with repair, detailed routing, filler and final database, GDS |
| `make signoff` | the whole flow to GDS, then `signoff run` in every mode, the own checks and the shift simulation, with the time of each stage |
| `make own-checks`, `make scan-sim` | the project's own measurements (`doc/own_checks.rst`) |

`build/` holds every generated file. The test command of CI is `make ci`, which `.ci/run` calls.
