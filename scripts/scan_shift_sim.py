#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist (Verilator, cell models from Liberty)."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_HEADER = ["chain", "order", "instance", "clock", "inverting"]
EXCLUDED_HEADER = ["instance", "cell", "reason"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
PERIOD_NS = 10

# The Liberty reader leaves out clock gates (their statetable), so they get
# this model. The enable is latched while the clock is low.
CLOCK_GATE_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class Failure(Exception):
    pass


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_table(path, header, what):
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: first line is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        rows.append(fields)
    return rows


def read_chains(path):
    chains = {}
    for chain, order, instance, clock, inverting in read_table(path, CHAIN_HEADER, "chain file"):
        if not (chain.isdigit() and order.isdigit() and inverting in ("0", "1")):
            raise Failure(f"{path}: unparsed row {chain} {order} {instance}")
        chains.setdefault(int(chain), []).append((int(order), plain_name(instance), clock, int(inverting)))
    if not chains:
        raise Failure(f"{path}: no chains")
    for chain, stages in chains.items():
        stages.sort()
        if [stage[0] for stage in stages] != list(range(len(stages))):
            raise Failure(f"{path}: chain {chain} orders are not 0 to {len(stages) - 1}")
        if len({stage[2] for stage in stages}) != 1:
            raise Failure(f"{path}: chain {chain} has flops on several clocks")
    return chains


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"netlist {path} is unreadable: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = plain_name(match.group(1))
        ports = {}
        instances = []
        for statement in match.group(2).split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                if not declaration:
                    raise Failure(f"{path}: unparsed port declaration {statement[:80]!r}")
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for port in declaration.group(5).split(","):
                    ports[plain_name(port)] = (declaration.group(1), width)
                continue
            if keyword in DECLARATIONS:
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                raise Failure(f"{path}: unparsed statement {statement[:80]!r}")
            instances.append((plain_name(instance.group(1)), plain_name(instance.group(2)), instance.group(3).strip()))
        modules[name] = (ports, instances)
    if not modules:
        raise Failure(f"netlist {path} holds no module")
    return modules


def cell_models(work, platform, cells):
    """Models for the cells the netlist uses: Liberty for logic and flops, own models for clock gates."""
    libraries = []
    for group in LIBRARY_GROUPS:
        for vt in VT_NAMES.values():
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} Liberty in {platform}/lib/NLDM")
            libraries.append(found[0])
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], work / "cells.log", 600)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), flags=re.M))

    gates = work / "clock_gates.v"
    with gates.open("w") as handle:
        for cell in sorted(cells):
            if re.match(r"ICGx\w+_ASAP7_75t_(L|R|SL)$", cell):
                handle.write(CLOCK_GATE_MODEL.format(name=cell))
                defined.add(cell)
    return [models, gates], defined


def run(command, log, timeout, folder=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")


def pattern_bit(chain, cycle, generator):
    # walking one, walking zero, alternating, then random
    if cycle < 16:
        return 1 if cycle == 0 else 0
    if cycle < 32:
        return 0 if cycle == 16 else 1
    if cycle < 48:
        return cycle & 1
    return generator[chain].getrandbits(1)


def testbench(top, ports, clocks, cycles, scan_width):
    """Each clock rises once a cycle at an offset given on the command line, and scan_in changes at the cycle's start."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int CYCLES = {cycles};",
             f"  logic [{scan_width - 1}:0] pattern [0:CYCLES-1];", "  integer out_file;", "  string out_name;"]
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'wire' if direction == 'output' else 'logic'} {vector}{port};")
    lines.append(f"  {top} dut (" + ", ".join(f".{port}({port})" for port in sorted(ports)) + ");")

    for clock in sorted(clocks):
        lines += ["", "  initial begin", "    integer offset;", f'    if (!$value$plusargs("{clock}=%d", offset))',
                  f"      offset = {PERIOD_NS // 2};", f"    {clock} = 1'b0;", "    #(offset);", "    forever begin",
                  f"      {clock} = 1'b1;", "      #1;", f"      {clock} = 1'b0;", f"      #{PERIOD_NS - 1};", "    end", "  end"]

    random_inputs = [port for port, (direction, _) in sorted(ports.items())
                     if direction == "input" and port not in clocks and port not in ("test_mode", "scan_en", "scan_in")]

    def randomize(indent):
        result = []
        for port in random_inputs:
            width = ports[port][1]
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            result.append(f"{indent}{port} = {width}'({{{words}}});" if width > 32 else f"{indent}{port} = {width}'($urandom);")
        return result

    lines += ["", "  initial begin", '    $readmemh("pattern.hex", pattern);', '    if (!$value$plusargs("out=%s", out_name))',
              '      out_name = "scan_out.hex";', "    out_file = $fopen(out_name, \"w\");",
              "    test_mode = 1'b1;", "    scan_en = 1'b1;", "    scan_in = pattern[0];"]
    lines += randomize("    ")
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin", f"      #{PERIOD_NS - 1};",
              '      $fwrite(out_file, "%h\\n", scan_out);', "      #1;", "      if (cycle + 1 < CYCLES)",
              "        scan_in = pattern[cycle + 1];"]
    lines += randomize("      ")
    lines += ["    end", "    $fclose(out_file);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def explain(observed, chain, pattern, cycles):
    """The delay and polarity that the chain's output does follow, if any."""
    for length in range(1, cycles - 16):
        for inversion in (0, 1):
            if all(((pattern[cycle - length + 1] >> chain) & 1) ^ inversion == (observed[cycle] >> chain) & 1
                   for cycle in range(length - 1, cycles)):
                return f"the output follows a chain of {length} flops, {'inverting' if inversion else 'not inverting'}"
    bits = [(value >> chain) & 1 for value in observed]
    settled = max((cycle for cycle in range(1, cycles) if bits[cycle] != bits[cycle - 1]), default=0)
    if settled < cycles - 16:
        return f"the output stays at {bits[-1]} from cycle {settled}"
    return "the output follows no chain length"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="netlist with the stitched chains, or a database (.odb) to write it from")
    parser.add_argument("--chains", type=Path, required=True, help="chain file: scan_chains.tsv (flow/scan_stitch.tcl) or scan_chains_cts.tsv (flow/scan_reorder.tcl)")
    parser.add_argument("--excluded", type=Path, help="scan_excluded.tsv; default beside the chain file")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan" / "sim", help="build folder")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--macro-models", type=Path, default=ROOT / "macros" / "models")
    parser.add_argument("--top", help="top module; default the one no other module instantiates")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    excluded = read_table(arguments.excluded or arguments.chains.with_name("scan_excluded.tsv"), EXCLUDED_HEADER, "excluded-flop file")
    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlist
    netlist = arguments.netlist
    if netlist.suffix == ".odb":
        if not netlist.is_file():
            raise Failure(f"database {netlist} is missing")
        netlist = work / "netlist.v"
        (work / "write_netlist.tcl").write_text(f"read_db {{{arguments.netlist.resolve()}}}\nwrite_verilog {{{netlist}}}\n")
        run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(work / "write_netlist.tcl")], work / "openroad.log", 600)
    modules = read_netlist(netlist)

    # Top and ports
    instantiated = {cell for _, instances in modules.values() for cell, _, _ in instances}
    tops = [arguments.top] if arguments.top else [name for name in modules if name not in instantiated]
    if len(tops) != 1 or tops[0] not in modules:
        raise Failure(f"top module not found (candidates: {tops})")
    top = tops[0]
    ports = modules[top][0]
    for port in ("test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise Failure(f"{top} has no port {port}")
    scan_width = ports["scan_in"][1]
    if sorted(chains) != list(range(scan_width)) or ports["scan_out"][1] != scan_width:
        raise Failure(f"chain file has chains {sorted(chains)}, the netlist {scan_width} scan ports")
    clocks = {stages[0][2] for stages in chains.values()}
    for clock in clocks:
        if clock not in ports:
            raise Failure(f"{top} has no clock port {clock}")

    # Every scan flop of the netlist is in one chain or listed as left out
    scan_flops = {name: cell for _, instances in modules.values() for cell, name, _ in instances if re.match(r"SDF[HL]", cell)}
    chained = {}
    for chain, stages in chains.items():
        for _, instance, _, _ in stages:
            if instance in chained:
                raise Failure(f"{instance} is in chains {chained[instance]} and {chain}")
            if instance not in scan_flops:
                raise Failure(f"chain {chain}: {instance} is not a scan flop of the netlist")
            chained[instance] = chain
    left_out = {plain_name(row[0]) for row in excluded}
    unchained = sorted(set(scan_flops) - set(chained) - left_out)
    if unchained:
        raise Failure(f"{len(unchained)} scan flops in no chain and not listed as left out: {unchained[:5]}")

    # Models
    cells = {cell for _, instances in modules.values() for cell, _, _ in instances} - set(modules)
    model_files, defined = cell_models(work, arguments.platform, cells)
    macro_files = sorted(arguments.macro_models.glob("*.sv")) + sorted(arguments.macro_models.glob("*.v"))
    for path in macro_files:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    physical = work / "physical.v"
    with physical.open("w") as handle:
        for cell in sorted(cells - defined):
            uses = [connections for _, instances in modules.values() for kind, _, connections in instances if kind == cell]
            if all(not connections for connections in uses):
                handle.write(f"module {cell} ();\nendmodule\n")
                defined.add(cell)
    missing = sorted(cells - defined)
    if missing:
        raise Failure(f"no model for cells {missing[:10]}")

    # Pattern and testbench
    lengths = {chain: len(stages) for chain, stages in chains.items()}
    parities = {chain: sum(stage[3] for stage in stages) & 1 for chain, stages in chains.items()}
    cycles = max(lengths.values()) + arguments.margin
    generator = {chain: random.Random(arguments.seed * 1000 + chain) for chain in chains}
    pattern = [sum(pattern_bit(chain, cycle, generator) << chain for chain in chains) for cycle in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:x}\n" for value in pattern))
    (work / "scan_shift_tb.sv").write_text(testbench(top, ports, clocks, cycles, scan_width))

    # Build and run
    # The C++ is built without optimisation, which halves the build, since a
    # shift runs only a few thousand cycles.
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(work / "obj"), "-o", "scan_shift",
               str(work / "scan_shift_tb.sv"), *map(str, model_files), str(physical), *map(str, macro_files), str(netlist)]
    run(command, work / "verilator.log", 3600)

    # Shift runs
    # In phase, as the tester shifts. Then the clocks rise one after another in
    # both orders, so that a chain which crosses from one clock to another
    # gains or loses a cycle in one of them.
    ordered = sorted(clocks)
    runs = {"in phase": {clock: PERIOD_NS // 2 for clock in ordered},
            "staggered": {clock: 2 + 2 * index for index, clock in enumerate(ordered)},
            "staggered, reversed": {clock: 2 + 2 * (len(ordered) - 1 - index) for index, clock in enumerate(ordered)}}
    failures = 0
    for number, (run_name, offsets) in enumerate(runs.items()):
        out_name = f"scan_out_{number}.hex"
        plusargs = [f"+{clock}={offset}" for clock, offset in offsets.items()]
        run([str(work / "obj" / "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2", f"+out={out_name}", *plusargs],
            work / f"run_{number}.log", 600, work)
        lines = (work / out_name).read_text().split() if (work / out_name).exists() else []
        if len(lines) != cycles or not all(re.fullmatch(r"[0-9a-f]+", line) for line in lines):
            raise Failure(f"{run_name}: simulation wrote {len(lines)} readable output cycles of {cycles}")
        observed = [int(line, 16) for line in lines]
        print(f"{run_name} ({', '.join(f'{clock} at {offset} ns' for clock, offset in offsets.items())}):")
        for chain in sorted(chains):
            length = lengths[chain]
            clock = chains[chain][0][2]
            for cycle in range(length - 1, cycles):
                expected = ((pattern[cycle - length + 1] >> chain) & 1) ^ parities[chain]
                actual = (observed[cycle] >> chain) & 1
                if expected != actual:
                    print(f"  FAIL chain {chain} ({clock}, {length} flops): cycle {cycle} gave {actual}, "
                          f"expected {expected}; {explain(observed, chain, pattern, cycles)}")
                    failures += 1
                    break
            else:
                print(f"  chain {chain} ({clock}): {length} flops, {'inverting' if parities[chain] else 'not inverting'}, "
                      f"{cycles - length + 1} cycles compared, pass")

    print(f"scan flops: {len(scan_flops)}, chained {len(chained)}, left out {len(left_out & set(scan_flops))}; "
          f"flops of other kinds listed: {len(left_out - set(scan_flops))}")
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} chain runs of {len(chains) * len(runs)}")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {len(runs)} runs of {cycles} cycles at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        sys.exit(2)
