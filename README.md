# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

![placed design](doc/figures/place.png)

Placed design of run 05 (`runs/05-tree-and-global-route.rst`), drawn by `scripts/layout_dump.tcl` and `scripts/layout_picture.py`: macros grey, lane receivers orange, elastic buffers yellow, parsers green, reorder buffers blue, merge red, reader purple, combine brown, egress cyan, control olive, gates without a unit name light grey, and the PLL keep-out outlined at the north-east corner.

## Status

The design is not signed off. Run 05 took it through clock tree synthesis and global routing, with no overflow, and no run has reached detailed routing or GDS. `signoff` has judged `lock`, `design`, `bench` and `mutants` on the RTL, and `--early` on the placed database.

Closed:
- The whole RTL at full size, the reference model, the six model-made test cases and the twelve testbench runs. `signoff run --only lock,design,bench` passes, with `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24.
- `signoff run --early` on the placed database passes lock, placement, constrained, exceptions and sdc in both modes.
- The Murphi models of the merge ordering (`make model`), whose findings are in the specification and the review table.
- The floorplan check, the four-state simulation, the SLVT share and the Gray bus report (the last from placement estimates).

Open, each listed in `signoff/pending`:
- `mutants`: 21 of 30 caught over all modules, against 85%.
- Size: 116,676 synthesized cells and 127,193 placed instances against the estimate of 50,000. `SECTION_TAGS` is 4, the bottom of its range (`runs/00-first-synthesis.rst`), and 4 tags carry less lane skew than the plan's 1.95 us.
- Timing after the tree: `core_clk` setup -80.7 ps after the tree and -109.7 ps with global-route parasitics, with the worst paths at clock gate enables and in the combine's exponent select. Hold at the fast corner is -7.3 ps at global route.
- The `core_clk` tree: 464 ps of insertion delay and 106 ps of skew against 350 ps and 80 ps. The lane trees meet both.
- Not run: detailed routing, GDS, power, IR drop, DRC, LVS, the Gray bus figures from extracted parasitics, the scan chains and their shift simulation, coverage and gate-level simulation. The power grid's strap pitches are chosen, and not yet derived from the workload's power against stated bump positions.

The figures below come from commit 262ff7a, run 05 of `runs/index.rst` and the bench on that commit's RTL.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Combined PRB interval | 8.0 core cycles | 7.99 | bench `workload` |
| Latency, last partner's /T/ to first PRB byte | 24 core cycles | 24 | bench `workload` and `lane_reset` |
| Elastic buffer peak fill at distinct ppm and phases | no overflow or underflow | 1 word on each lane, no overflow | bench `workload` |
| `core_clk` setup at placement (SS, ideal clocks) | -47 ps at this stage | -5.3 ps | run 05 |
| `core_clk` setup after the tree, at global route | 0 ps | -80.7 ps, -109.7 ps | run 05 |
| Hold at FF, global route | 0 ps | -7.3 ps | run 05 |
| `rx_clkN` setup | 0 ps | more than +1,200 ps | run 05 |
| Global route overflow | 0 | 0 | run 05 |
| Insertion delay and skew, `core_clk` | 350 ps, 80 ps | 464 ps, 106 ps | run 05, `scripts/clock_tree_report.tcl` |
| Insertion delay and skew, `rx_clkN` | 350 ps, 80 ps | 188 ps, 29 ps at worst | run 05 |
| Starting utilization | 52% | 51.87% | run 05 floorplan |
| Die | height 1.4 x width | 199.8 x 279.72 um | run 05 floorplan |
| SLVT share | at most 25% | 6.87% at placement, 7.4% after the tree | run 05, `scripts/slvt_share.tcl` |
| Gray bus spread and delay, SS and FF | 100 ps, 700 ps | 22.5 ps, 116.8 ps (placement estimate) | run 05, `scripts/gray_bus_report.tcl` |
| Static IR drop | 2% per rail | not run | |
| Mutants caught | 85% of 30 | 70% | `signoff run --only mutants` |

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
| `make ci` | what CI runs: the model tests, `signoff run --only lock,design,bench`, the flow through placement with its entry checks, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` |
| `make model` | the Murphi models of the merge ordering (outside CI) |
| `make place` | synthesis, scan flop swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make floorcheck` | the floorplan and scan check on the placed database |

`build/` holds every generated file. The test command of CI is `make ci`, which `.ci/run` calls.
