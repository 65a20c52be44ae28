#!/usr/bin/env python3
"""Audit netlists and databases against the approved cell list and the SLVT share."""

import argparse
import collections
import importlib.util
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT_PERCENT = 32.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule",
            "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


class Unreadable(Exception):
    pass


def load_dont_use():
    spec = importlib.util.spec_from_file_location("dont_use", ROOT / "flow" / "dont_use.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def lef_macros(path):
    """Macro names and whether each is a block."""
    found = {}
    name = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            found[name] = False
        elif name and len(words) >= 2 and words[0] == "CLASS":
            found[name] = words[1] == "BLOCK"
    return found


def kit(platform, dont_use_file):
    lef_dir = Path(platform, "lef")
    cells, blocks = set(), set()
    for flavour in ("L", "R", "SL"):
        for path in sorted(lef_dir.glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef")):
            cells |= set(lef_macros(path))
    for path in sorted(lef_dir.glob("fake*.lef")):
        blocks |= {name for name, block in lef_macros(path).items() if block}
    if not cells:
        raise Unreadable(f"no standard-cell LEF under {lef_dir}")
    if dont_use_file:
        barred = {line.split()[0]: "on the don't-use list" for line in Path(dont_use_file).read_text().splitlines() if line.strip()}
    else:
        barred = load_dont_use().barred_cells(platform)
    return cells, blocks, barred


def verilog_counts(path):
    """Leaf cell counts of a netlist, hierarchy flattened from its top module."""
    try:
        text = path.read_text(errors="strict")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", line.strip())[1]
            modules[current] = collections.Counter()
        elif words[0] == "endmodule":
            current = None
        elif current and (match := INSTANCE.match(line)) and match[1] not in KEYWORDS:
            modules[current][match[1]] += 1
    if not modules:
        raise Unreadable(f"{path}: no module found")
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: expected one top module, found {tops}")

    def flatten(name, depth=0):
        if depth > 64:
            raise Unreadable(f"{path}: hierarchy loop at {name}")
        total = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[cell] += count
        return total

    return flatten(tops[0])


def database_counts(path):
    """Leaf cell counts of an OpenROAD database, read in a fresh openroad session."""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    script = (
        f"if {{[catch {{read_db {{{path}}}}} message]}} {{ puts \"AUDIT-ERROR $message\"; exit 1 }}\n"
        "set counts [dict create]\n"
        "foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }\n"
        "dict for {name count} $counts { puts \"AUDIT-CELL $name $count\" }\n"
        "puts AUDIT-END\n"
        "exit 0\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: openroad failed: {error}")
    finally:
        Path(handle.name).unlink()
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "AUDIT-END" not in lines:
        raise Unreadable(f"{path}: openroad could not read it: " + " ".join((run.stdout + run.stderr).split()[-30:]))
    counts = collections.Counter()
    for line in lines:
        if line.startswith("AUDIT-CELL "):
            _, name, count = line.split()
            counts[name] = int(count)
    return counts


def audit(path, cells, blocks, barred):
    counts = database_counts(path) if path.suffix == ".odb" else verilog_counts(path)
    problems = []
    off_list = 0
    for name, count in sorted(counts.items()):
        if name in blocks:
            continue
        if name not in cells:
            problems.append(f"{count} x {name}: not a cell of the kit")
            off_list += count
        elif name in barred:
            problems.append(f"{count} x {name}: {barred[name]}")
            off_list += count
    logic = {name: count for name, count in counts.items() if name not in blocks and not PHYSICAL_ONLY.match(name)}
    total = sum(logic.values())
    slvt = sum(count for name, count in logic.items() if name.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / total if total else 0.0
    if share > SLVT_LIMIT_PERCENT:
        problems.append(f"SLVT share {share:.1f}% above {SLVT_LIMIT_PERCENT:g}%")
    return total, off_list, slvt, share, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="ORFS platform folder (asap7)")
    parser.add_argument("--dont-use", help="the flow's don't-use list; default: built afresh from the kit")
    parser.add_argument("--run", help="run and commit that built the files, printed above the table")
    parser.add_argument("files", nargs="+", help="netlists (.v) and databases (.odb)")
    args = parser.parse_args()

    try:
        cells, blocks, barred = kit(args.platform, args.dont_use)
    except (Unreadable, OSError) as error:
        print(f"cell audit: {error}")
        return 2
    status = 0
    if args.run:
        print(f"Cell-list audit of {args.run}")
    approved = len(cells - set(barred))
    print(f"Approved list: {approved} of the kit's {len(cells)} cells; SLVT share at most {SLVT_LIMIT_PERCENT:g}% of cells")
    print("Every cell is checked against the list; the counts leave out macros, taps, fillers and decaps.")
    print()
    print(f"{'file':<44} {'cells':>8} {'off list':>8} {'SLVT':>8} {'share':>7}  verdict")
    for name in args.files:
        path = Path(name)
        label = f"{path.parent.name}/{path.name}"
        try:
            total, off_list, slvt, share, problems = audit(path, cells, blocks, barred)
        except Unreadable as error:
            print(f"{label:<44} {'':>8} {'':>8} {'':>8} {'':>7}  UNREADABLE {error}")
            status = max(status, 2)
            continue
        print(f"{label:<44} {total:>8} {off_list:>8} {slvt:>8} {share:>6.1f}%  {'FAIL' if problems else 'pass'}")
        for problem in problems:
            print(f"    {problem}")
        if problems:
            status = max(status, 1)
    print("cell audit: " + ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
