#!/usr/bin/env python3
"""Top-level decoder-rate run at other CHIEN_PAR values, held to the locked limits.

Exits 1 when every value ran and gave its figures but a figure is over its bound, and 2
when a value did not build, its run failed or a figure line is missing."""
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ("codeword_interval", "correction_latency")


def limits():
    goals = tomllib.loads((ROOT / "signoff" / "dstc.limits.toml").read_text()).get("goal", [])
    bounds = {}
    for figure in FIGURES:
        found = [goal["max"] for goal in goals if goal.get("figure") == f"bench_{figure}" and "max" in goal]
        if len(found) != 1:
            print(f"FAIL: no single bound for bench_{figure} in the locked limits")
            sys.exit(2)
        bounds[figure] = found[0]
    return bounds


def run(value, jobs):
    out = ROOT / "build" / "chien_par" / f"par{value}"
    env = dict(os.environ, BENCH_CHIEN_PAR=str(value), BENCH_OUT=str(out), BENCH_JOBS=str(jobs))
    env.pop("BENCH_PLUSARGS", None)
    result = subprocess.run(["bash", "scripts/run_bench.sh", "decoder_rate"], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    print(result.stdout, end="")
    log = out / "run.test=decoder_rate.log"
    figures = {}
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if match and match.group(1) in FIGURES:
                figures[match.group(1)] = int(match.group(2))
    return result.returncode == 0, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("values", nargs="*", type=int, default=[2, 6])
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    bounds = limits()

    rows = []
    failed = 0
    incomplete = 0
    for value in args.values:
        if not 2 <= value <= 6:
            print(f"FAIL: CHIEN_PAR {value} is outside 2 to 6")
            return 2
        passed, figures = run(value, args.jobs)
        misses = []
        if not passed:
            misses.append("bench run failed")
        for figure in FIGURES:
            if figure not in figures:
                misses.append(f"no {figure} line")
            elif figures[figure] > bounds[figure]:
                misses.append(f"{figure} {figures[figure]} over {bounds[figure]}")
        failed += bool(misses)
        incomplete += not passed or any(figure not in figures for figure in FIGURES)
        rows.append((value, figures, misses))

    print()
    print(f"{'CHIEN_PAR':>9}  {'interval':>8}  {'latency':>7}  verdict")
    for value, figures, misses in rows:
        interval = figures.get("codeword_interval", "-")
        latency = figures.get("correction_latency", "-")
        verdict = "FAIL: " + ", ".join(misses) if misses else "PASS"
        print(f"{value:>9}  {interval:>8}  {latency:>7}  {verdict}")
    print(f"chien-par: {len(rows)} values, {failed} failed (limits {bounds['codeword_interval']} and "
          f"{bounds['correction_latency']})")
    if incomplete:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
