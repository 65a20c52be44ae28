#!/usr/bin/env bash
# ECO window route test on the flow's own small design (gcd on ASAP7)
#
# Builds gcd to its final database with OpenROAD-flow-scripts, puts a buffer
# on 19 of its nets (edit.tcl), routes the changed nets with the project's
# window route (flow/eco_route.tcl and the window script given, by default
# flow/eco_route_window.py), and runs the router's rule check on the whole die.
# It fails if a finding names both a routed net and a held one: the window
# route must keep the held nets' rules. Findings on routed nets alone, and
# the stock database's own, are printed and not judged.
#
# usage: scripts/eco_window_test/run.sh [WORK_DIR] [WINDOW_SCRIPT]
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$(mkdir -p "${1:-$ROOT/build/eco_window_test}" && cd "${1:-$ROOT/build/eco_window_test}" && pwd)
WINDOW_SCRIPT=$(cd "$(dirname "${2:-$ROOT/flow/eco_route_window.py}")" && pwd)/$(basename "${2:-$ROOT/flow/eco_route_window.py}")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=4
GCD=$WORK/gcd
RESULTS=$GCD/results/asap7/gcd/base

# The small design to its final database, once
if [ ! -s "$RESULTS/6_final.odb" ]; then
  rm -rf "$GCD"
  mkdir -p "$GCD"
  env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$GCD" FLOW_HOME="$FLOW_HOME" \
    NUM_CORES=$THREADS > "$WORK/gcd_flow.log" 2>&1 || { tail -n 20 "$WORK/gcd_flow.log"; exit 1; }
fi

RUN=$WORK/run
rm -rf "$RUN"
mkdir -p "$RUN"
cd "$RUN"
TEST_INPUT_ODB=$RESULTS/6_final.odb TEST_OUTPUT_ODB=$RUN/edited.odb TEST_BUFFERS=19 \
  openroad -no_splash -no_init -threads $THREADS -exit "$ROOT/scripts/eco_window_test/edit.tcl" > edit.log 2>&1 \
  || { tail -n 20 edit.log; exit 1; }
grep "ECO window test:" edit.log
TEST_FLOW_DIR=$ROOT/flow TEST_WINDOW_SCRIPT=$WINDOW_SCRIPT TEST_INPUT_ODB=$RUN/edited.odb TEST_THREADS=$THREADS \
  TEST_WORK=$RUN openroad -no_splash -no_init -threads $THREADS -exit "$ROOT/scripts/eco_window_test/route.tcl" \
  > route.log 2>&1 || { tail -n 20 route.log; exit 1; }
grep "ECO route" route.log || true

python3 - "$RUN/routed_check.rpt" "$RUN/routed_nets.txt" <<'PY'
import re
import sys

report, nets_file = sys.argv[1:3]
routed = {line.strip() for line in open(nets_file) if line.strip()}
text = open(report).read()
entries = re.findall(r"violation type: ([^\n]*)\n\tsrcs: ([^\n]*)\n\tbbox = ([^\n]*)", text)
if text.count("violation type:") != len(entries):
    sys.exit("ECO window test: %s has entries that were not parsed" % report)
beside = 0
for kind, sources, box in entries:
    nets = [s[4:] for s in sources.split() if s.startswith("net:")]
    held = [n for n in nets if n not in routed]
    if held and len(held) < len(nets):
        beside += 1
        print("routed beside held: %s, %s, %s" % (kind, " ".join(nets), box))
    elif not held:
        print("routed nets alone: %s, %s, %s" % (kind, " ".join(nets), box))
    else:
        print("held nets alone: %s, %s, %s" % (kind, " ".join(nets), box))
print("ECO window test: %d findings, %d between a routed and a held net" % (len(entries), beside))
sys.exit(1 if beside else 0)
PY
