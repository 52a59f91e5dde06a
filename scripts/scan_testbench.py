#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 12
PERIOD_NS = 10.0
# offset of each root within the period, so that a chain which passes into a root that rises later loses a bit there
CLOCK_PHASE_NS = {"core_clk": 0.0, "rx_clk0": 1.0, "rx_clk1": 2.0, "rx_clk2": 3.0, "rx_clk3": 4.0}
SNAPSHOTS = 32
COMBINATIONAL_FILES = ("AO", "OA", "SIMPLE", "INVBUF")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

# the nonblocking assignments take effect only once every clock buffer of the time step has settled,
# so a flop deeper in the clock tree never captures its neighbour's new value
SEQUENTIAL = [
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;",
     "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;",
     "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(negedge CLK) Q <= D;"),
    (r"DFFASRHQNx1", "QN, D, RESETN, SETN, CLK", "output reg QN; input D, RESETN, SETN, CLK;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;"),
    (r"DHLx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (CLK) Q <= D;"),
    (r"DLLx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (!CLK) Q <= D;"),
    (r"ICGx[\w]+", "GCLK, ENA, SE, CLK", "output GCLK; input ENA, SE, CLK; reg enable_latched;",
     "always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;\n"
     "  assign GCLK = CLK & enable_latched;"),
]


class NetlistError(Exception):
    pass


def strip_name(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    # module boundaries
    start = None
    for i, token in enumerate(tokens):
        if token == "module" and i + 1 < len(tokens) and strip_name(tokens[i + 1]) == top:
            start = i
            break
    if start is None:
        raise NetlistError(f"module {top} not found in {path}")
    end = start
    while end < len(tokens) and tokens[end] != "endmodule":
        end += 1
    if end == len(tokens):
        raise NetlistError(f"module {top} has no endmodule in {path}")
    other_modules = [strip_name(tokens[i + 1]) for i, t in enumerate(tokens) if t == "module" and i != start]

    # skip the header up to its semicolon
    i = start
    while tokens[i] != ";":
        i += 1
    i += 1

    ports = []
    instances = {}
    while i < end:
        j = i
        while j < end and tokens[j] != ";":
            j += 1
        statement = tokens[i:j]
        i = j + 1
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = abs(msb - lsb) + 1
                if lsb != 0 or msb < lsb:
                    raise NetlistError(f"port range [{msb}:{lsb}] is not supported")
                rest = rest[close + 1:]
            for name in rest:
                if name != ",":
                    ports.append((head, strip_name(name), width))
            continue
        if head in KEYWORDS:
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"unparsed statement in {path}: {' '.join(statement[:8])}")
        instances[strip_name(statement[1])] = (head, statement)
    return ports, instances, other_modules


def read_chains(path, instances):
    chains = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            errors.append(f"line {number} is not 'CHAIN POSITION INSTANCE': {line.strip()}")
            continue
        chain, position, name = int(fields[0]), int(fields[1]), strip_name(fields[2])
        chains.setdefault(chain, {})
        if position in chains[chain]:
            errors.append(f"line {number}: chain {chain} position {position} given twice")
        chains[chain][position] = name

    ordered = {}
    seen = {}
    for chain in sorted(chains):
        if chain >= CHAINS:
            errors.append(f"chain {chain} has no scan_in port")
            continue
        positions = sorted(chains[chain])
        gaps = sorted(set(range(positions[-1] + 1)) - set(positions))
        if gaps:
            more = f" and at {len(gaps) - 1} more positions" if len(gaps) > 1 else ""
            errors.append(f"chain {chain} has no flop at position {gaps[0]}{more}")
        ordered[chain] = [chains[chain][p] for p in positions]
        for position, name in zip(positions, ordered[chain]):
            if name in seen:
                errors.append(f"{name} is in chain {seen[name][0]} and chain {chain}")
            seen[name] = (chain, position)
            if name not in instances:
                errors.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif not re.match(r"SDF[HL]x\d_ASAP7_75t_", instances[name][0]):
                errors.append(f"chain {chain} position {position}: {name} is a {instances[name][0]}, not a scan flop")
    for chain in range(CHAINS):
        if chain not in chains:
            errors.append(f"chain {chain} is missing")

    unchained = [name for name, (cell, _) in instances.items()
                 if re.match(r"SDF[HL]x\d_ASAP7_75t_", cell) and name not in seen]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")
    return ordered, errors


def cell_models(cells, library, tb_cells):
    library = Path(library)
    own = {path.stem: path for path in Path(tb_cells).glob("*.sv")}
    stock = {}
    for group in COMBINATIONAL_FILES:
        files = sorted(library.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            raise NetlistError(f"no {group} cell models in {library}")
        text = files[-1].read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            stock[match.group(1)] = match.group(0)
    empty = (library / "empty.v").read_text()
    physical = set(re.findall(r"^module (\w+)_ASAP7_75t_R\s*;", empty, re.M))

    files = []
    models = []
    unknown = []
    for cell in sorted(cells):
        if cell in own:
            files.append(str(own[cell]))
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            unknown.append(cell)
            continue
        base, flavour = match.groups()
        if base in stock:
            models.append(re.sub(r"^module \w+_ASAP7_75t_R\b", f"module {cell}", stock[base]))
            continue
        if base in physical:
            models.append(f"module {cell};\nendmodule")
            continue
        for pattern, header, declarations, body in SEQUENTIAL:
            if re.fullmatch(pattern, base):
                models.append(f"module {cell} ({header});\n  {declarations}\n  {body}\nendmodule")
                break
        else:
            unknown.append(cell)
    return files, models, unknown


def reference(token):
    return token + " " if token.startswith("\\") else token


def write_testbench(out, top, ports, instances, chains, roots, cycles, pattern):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction != "input"]
    names = {name for _, name, _ in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", *CLOCK_PHASE_NS):
        if name not in names:
            raise NetlistError(f"port {name} not found on {top}")

    lines = ["// generated by scripts/scan_testbench.py", "`timescale 1ns/1ps", "module scan_tb;"]
    # shift mode: scan enabled, clock gates open, resets released through the bypass
    for name, width in inputs:
        vector = f" [{width - 1}:0]" if width > 1 else ""
        if name == "scan_in":
            lines.append(f"  logic{vector} {name};")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            lines.append(f"  logic{vector} {name} = '1;")
        else:
            lines.append(f"  logic{vector} {name} = '0;")
    for name, width in outputs:
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  wire{vector} {name};")
    lines.append(f"  logic [{CHAINS - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{CHAINS - 1}:0] seen [{cycles}];")
    lines.append("  integer snapshots;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # one process per root: scan_in changes on the falling edge, scan_out is sampled before the rising edge
    lines.append(f'  initial $readmemb("{out}/pattern.txt", pattern);')
    lines.append(f'  initial snapshots = $fopen("{out}/snapshots.txt", "w");')
    for clock, phase in CLOCK_PHASE_NS.items():
        members = [chain for chain in chains if roots[chain] == clock]
        lines.append("")
        lines.append("  initial begin")
        lines.append(f"    #{phase:.3f};")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            lines.append(f"      scan_in[{chain}] = pattern[cycle][{chain}];")
        if clock == "core_clk":
            lines.append('      if (cycle % 1000 == 0) $display("shift cycle %0d", cycle);')
        lines.append(f"      #{PERIOD_NS / 2 - 0.5:.3f};")
        for chain in members:
            lines.append(f"      seen[cycle][{chain}] = scan_out[{chain}];")
        lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) begin")
        for chain in members:
            lines.append(f"        snapshot_{chain}(cycle);")
        lines.append("      end")
        lines.append(f"      #0.5 {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS / 2:.3f} {clock} = 1'b0;")
        lines.append("    end")
        lines.append("  end")

    # flop states in chain order, position 0 first
    for chain, members in chains.items():
        lines.append("")
        lines.append(f"  task automatic snapshot_{chain}(input int cycle);")
        lines.append(f'    $fwrite(snapshots, "%0d %0d %b\\n", {chain}, cycle, {{')
        pins = [f"      dut.{reference(instances[name][1][1])}.QN" for name in members]
        lines.append(",\n".join(pins))
        lines.append("    });")
        lines.append("  endtask")

    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{cycles * PERIOD_NS + PERIOD_NS:.3f};")
    lines.append(f'    $writememb("{out}/seen.txt", seen);')
    lines.append("    $fclose(snapshots);")
    lines.append('    $display("SCAN SIMULATION DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (Path(out) / "scan_tb.sv").write_text("\n".join(lines) + "\n")

    with open(Path(out) / "pattern.txt", "w") as file:
        file.write("// generated by scripts/scan_testbench.py\n")
        for cycle in range(cycles):
            file.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")


def generate(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        ports, instances, others = read_netlist(arguments.netlist, arguments.top)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    if others:
        print(f"FAIL the netlist holds modules other than {arguments.top}: {', '.join(others[:5])}")
        return 1
    try:
        chains, errors = read_chains(arguments.chains, instances)
    except OSError as error:
        print(f"FAIL cannot read the chain file: {error}")
        return 1
    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        if len(errors) > 20:
            print(f"FAIL and {len(errors) - 20} more chain file errors")
        return 1

    cells = {cell for cell, _ in instances.values()}
    try:
        files, models, unknown = cell_models(cells, arguments.library, arguments.tb_cells)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if unknown:
        print(f"FAIL no model for cells {', '.join(unknown)}")
        return 1
    (out / "cells.v").write_text("// generated by scripts/scan_testbench.py\n`timescale 1ns/1ps\n\n"
                                 + "\n\n".join(models) + "\n")
    (out / "cell_files.txt").write_text("\n".join(files) + "\n")

    # chains 0 to 3 shift on the lane clocks, 4 to 11 on core_clk
    roots = {chain: f"rx_clk{chain}" if chain < 4 else "core_clk" for chain in range(CHAINS)}
    longest = max(len(members) for members in chains.values())
    cycles = 2 * longest + 128
    generator = random.Random(arguments.seed)
    pattern = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in range(CHAINS)}
    try:
        write_testbench(out, arguments.top, ports, instances, chains, roots, cycles, pattern)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    expected = {
        "cycles": cycles,
        "snapshots": SNAPSHOTS,
        "chains": {str(chain): {"root": roots[chain], "flops": chains[chain]} for chain in chains},
        "pattern": {str(chain): "".join(map(str, pattern[chain])) for chain in range(CHAINS)},
    }
    (out / "expected.json").write_text(json.dumps(expected) + "\n")
    print(f"note: {len(instances)} instances, {len(cells)} cell types, "
          f"{sum(len(m) for m in chains.values())} scan flops in {len(chains)} chains, {cycles} shift cycles")
    return 0


def find_delay(seen, pattern, cycles, minimum):
    # the pattern bit applied before edge k leaves a chain of n flops before edge k + n, inverted n times
    matches = []
    for delay in range(1, cycles - minimum + 1):
        for inverted in (0, 1):
            if all(seen[k] == str(pattern[k - delay] ^ inverted) for k in range(delay, cycles)):
                matches.append((delay, inverted))
    return matches


def check(arguments):
    out = Path(arguments.out)
    try:
        expected = json.loads((out / "expected.json").read_text())
        rows = [line.strip() for line in (out / "seen.txt").read_text().splitlines()
                if line.strip() and not line.startswith("//")]
        snapshot_lines = (out / "snapshots.txt").read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL simulation results missing: {error}")
        return 1
    cycles = expected["cycles"]
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        print(f"FAIL seen.txt holds {len(rows)} rows, expected {cycles} of {CHAINS} bits")
        return 1

    snapshots = {}
    for line in snapshot_lines:
        chain, cycle, bits = line.split()
        snapshots.setdefault(int(chain), []).append((int(cycle), bits))

    failed = 0
    print(f"{'chain':>5}  {'clock':8}  {'length':>6}  {'seen':>6}  {'unknown':>7}  {'misplaced':>9}  result")
    for chain in range(CHAINS):
        entry = expected["chains"][str(chain)]
        flops = entry["flops"]
        length = len(flops)
        pattern = [int(bit) for bit in expected["pattern"][str(chain)]]
        seen = [row[CHAINS - 1 - chain] for row in rows]
        unknown = sum(1 for k in range(length, cycles) if seen[k] not in "01")
        matches = find_delay(seen, pattern, cycles, 64)
        notes = []
        if len(matches) == 1:
            delay, inverted = matches[0]
            seen_length = str(delay)
            if inverted != delay % 2:
                notes.append("pattern inverted against the flop count")
        else:
            seen_length = "none" if not matches else "many"
            for k in range(length, cycles):
                if seen[k] != str(pattern[k - length] ^ (length % 2)):
                    notes.append(f"first mismatch at shift {k}: saw {seen[k]}, expected {pattern[k - length] ^ (length % 2)}")
                    break

        # position p holds the bit applied before edge k - 1 - p, inverted p + 1 times
        misplaced = set()
        taken = snapshots.get(chain, [])
        if len(taken) != expected["snapshots"]:
            notes.append(f"{len(taken)} flop snapshots, expected {expected['snapshots']}")
        for cycle, bits in taken:
            if len(bits) != length:
                notes.append(f"snapshot of {len(bits)} flops")
                break
            for position, bit in enumerate(bits):
                if bit != str(pattern[cycle - 1 - position] ^ ((position + 1) % 2)):
                    misplaced.add(position)
        if misplaced:
            first = min(misplaced)
            notes.append(f"first misplaced flop at position {first}: {flops[first]}")

        good = seen_length == str(length) and not unknown and not misplaced and not notes
        failed += not good
        print(f"{chain:5d}  {entry['root']:8}  {length:6d}  {seen_length:>6}  {unknown:7d}  {len(misplaced):9d}  "
              f"{'ok' if good else 'FAIL'}")
        for note in notes:
            print(f"       {note}")

    if failed:
        print(f"FAIL scan shift, {failed} of {CHAINS} chains")
        return 1
    print(f"PASS scan shift, {CHAINS} chains, {cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--library", required=True)
    make.add_argument("--tb-cells", default="tb/cells")
    make.add_argument("--top", default="guava_ulc")
    make.add_argument("--seed", type=int, default=1)
    judge = commands.add_parser("check")
    judge.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return generate(arguments) if arguments.command == "generate" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
