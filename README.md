# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

![placed design](doc/figures/place.png)

Placed design of run r02 (`scripts/layout_dump.tcl` and `scripts/layout_picture.py`): macros grey, the west strip's lane receivers (orange) and elastic buffers (yellow), parsers green, reorder buffers blue, merge red, reader purple, combine brown, egress cyan, control olive, unnamed gates light grey, and the keep-out outlined at the north-east corner.

## Status

The design is not signed off. It has been built and placed, and no run has reached clock tree synthesis, routing or GDS, so `signoff` has judged only `lock`, `design`, `bench` and `mutants`.

Closed:
- The whole RTL at full size, the reference model, the six model-made test cases and the twelve testbench runs. `signoff run --only lock,design,bench` passes (figures `bench_prb_cycles` 7.99 and `bench_latency_cycles` 24).
- The Murphi models of the merge ordering (`make model`), whose findings are in the specification and the review table.
- Constraints for `func` and `shift`, and the flow through detailed placement with its entry checks, the floorplan check and the four-state simulation.

Open:
- `mutants`: 21 of 30 caught over all modules (85% needed); listed in `signoff/pending`.
- Size: about 117,000 synthesized cells and 127,000 placed instances against the requirements' estimate of 50,000. `SECTION_TAGS` is 4, the bottom of its range (runs/r01-first-synthesis.rst), and its capacity is below the plan's 1.95 us of lane skew at the full rate.
- Placed core slack is -25 ps in the combine, within the 5% allowed before the clock tree, and not yet closed.
- Clock trees, hold, routing, GDS, power, IR drop, DRC, LVS, the Gray bus figures from extracted parasitics, the scan chains and their shift simulation, and coverage: not run.
- The power grid's strap pitches are chosen but not yet derived from the workload's power against stated bump positions.

The figures below come from commit `FIGURE_COMMIT` and run r02 of `runs/index.rst`, whose RTL predates only the widening of the stale-key rule from 4 to 5 frames.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Combined PRB interval | 8.0 core cycles | 7.99 | bench `workload` |
| Latency, last partner's /T/ to first PRB byte | 24 core cycles | 24 | bench `workload`, `lane_reset` |
| Elastic buffer peak fill, distinct ppm and phases | no overflow or underflow | 1 word on each lane, no overflow | bench `workload` |
| Core setup slack at placement (SS, ideal clocks) | -47 ps at this stage, 0 at sign-off | -25 ps | r02 |
| rx setup slack at placement | 0 ps | +1,235 ps | r02 |
| Crossing delays at placement | 700 ps | 458 ps slack | r02 |
| Starting utilization | 52% | 51.87% | r02 floorplan |
| Die aspect | height 1.4 x width | 199.8 x 279.72 um | r02 floorplan |
| SLVT share | at most 25% | 7.3% | r02, `scripts/slvt_share.tcl` |
| Gray bus spread and delay | 100 ps, 700 ps | 25 ps, 118 ps (placement estimate) | r02, `scripts/gray_bus_report.tcl` |
| Insertion delay, skew | 350 ps, 80 ps | no tree built | not run |
| Static IR drop | 2% per rail | not run | |
| Mutants caught | 85% of 30 | 70% | `signoff --only mutants` |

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
