# guava-ulc

guava-ulc is the O-RAN fronthaul uplink combiner of a DAS hub. It takes four 25GBASE-R lanes from the remote units, each on its own recovered 390.625 MHz clock, checks and unpacks the block-floating-point PRBs of their U-plane sections, waits for the same section on the partner lanes, and sends the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream at 1.0625 GHz. It is one flat ASAP7 block, `guava_ulc`, with eight `fakeram_256x128` macros.

STATUS_PICTURE

## Status

STATUS_TEXT

## Targets

TARGET_TABLE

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
