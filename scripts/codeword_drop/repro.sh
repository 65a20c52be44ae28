#!/usr/bin/env bash
# Frames across codewords that the decoder dropped: cut at the gap, or wrong data without pkt_error?
# Usage: repro.sh REPOSITORY WORK. REPOSITORY is only read, everything is written under WORK.
# Exits 1 when a run finished and broke the rule, 2 when a step did not run or a run did not finish.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 REPOSITORY WORK" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$1" && pwd) || exit 2
mkdir -p "$2" || exit 2
work=$(cd "$2" && pwd)
export PYTHONDONTWRITEBYTECODE=1

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 2; }
done
for file in codeword_drop_case.py codeword_drop_check.py codeword_drop_splice.py codeword_drop_monitor.sv; do
  [ -f "$here/$file" ] || { echo "FAIL: $here/$file is missing"; exit 2; }
done
echo "repository: $repository at $(git -C "$repository" rev-parse --short HEAD 2>/dev/null || echo unknown)"
echo "work: $work"
echo "tools: $(verilator --version), $(python3 --version)"

# case
rm -rf "$work/case"
if ! python3 "$here/codeword_drop_case.py" "$repository" "$work/case"; then
  echo "FAIL: the case could not be built"
  exit 2
fi

# testbench
cd "$repository" || exit 2
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
rm -rf "$work/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "${BENCH_JOBS:-2}" --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module dstc_tb --Mdir "$work/obj" -o dstc_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $sources macros/models/*.sv tb/*.sv "$here/codeword_drop_monitor.sv" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  echo "FAIL: the testbench does not build (log in $work/build.log)"
  exit 2
fi

# Runs of the testbench's own rule for dropped codewords: each frame arrives whole or cut
# at the gap with the added word, nothing later in that FS frame follows, and CW_DROPPED
# counts. One in the gap part of the counter_clear run on the committed case, one on the
# case above from the first codeword in sync (+gap_from_word).
bench_runs=(
  "counter_clear counter_clear +cases=$repository/tests/cases"
  "decoder_rate_long decoder_rate +cases=$work/case/cases +gap_from_word=0"
)
status=0
summary=()
cd "$work" || exit 2
for run in "${bench_runs[@]}"; do
  read -r name test extra <<< "$run"
  echo
  echo "=== run $name: +test=$test $extra"
  # shellcheck disable=SC2086
  "$work/obj/dstc_tb" +verilator+seed+1 "+test=$test" $extra "+period_ns=$period" \
    "+drop_trace=$work/trace.$name.txt" > "$work/run.$name.log" 2>&1
  grep '^SETUP\|^ERROR\|^DROP\|^COUNTER\|^RESULT frames\|^RESULT dropped\|^BENCH' "$work/run.$name.log"
  # finished: the results after the drain were printed, not only a verdict at a load error or the watchdog
  verdict=$(grep '^BENCH ' "$work/run.$name.log" | tail -n 1)
  if ! grep -q '^RESULT frames: ' "$work/run.$name.log" || ! grep -q '^RESULT dropped codewords: ' "$work/run.$name.log" \
      || grep -q 'watchdog: ' "$work/run.$name.log" || [ -z "$verdict" ]; then
    echo "FAIL: run $name did not finish (log in $work/run.$name.log)"
    status=2
    summary+=("$name: did not finish")
  elif [ "$verdict" = "BENCH PASS" ]; then
    summary+=("$name: every frame whole or cut at a gap, $(grep -m 1 '^RESULT dropped' "$work/run.$name.log" | sed 's/^RESULT dropped codewords: //')")
  else
    [ "$status" -eq 0 ] && status=1
    summary+=("$name: $verdict, first error: $(grep -m 1 '^ERROR' "$work/run.$name.log" | cut -c 1-160)")
  fi
done

# runs: name, testbench test, monitor arguments
# The test decoder_rate runs rx_clk at the core period with pkt_ready high, the test
# errors at line rate with random pkt_ready. The monitor holds pkt_ready low over PHY
# frame 2 (decoder codewords 32 to 63) or PHY frame 1 (0 to 31).
runs=(
  "decoder_rate decoder_rate"
  "decoder_rate_hold decoder_rate +hold_from_codeword=32 +hold_to_codeword=64"
  "line_rate errors"
  "line_rate_hold errors +hold_from_codeword=0 +hold_to_codeword=32"
)
for run in "${runs[@]}"; do
  read -r name test extra <<< "$run"
  echo
  echo "=== run $name: +test=$test ${extra:-}"
  # shellcheck disable=SC2086
  "$work/obj/dstc_tb" +verilator+seed+1 "+test=$test" "+cases=$work/case/cases" "+period_ns=$period" \
    "+drop_trace=$work/trace.$name.txt" ${extra:-} > "$work/run.$name.log" 2>&1
  grep '^SETUP\|^HOLD\|^COUNTER\|^RESULT frames\|^RESULT packet\|^BENCH' "$work/run.$name.log"
  if [ ! -s "$work/trace.$name.txt" ] || ! grep -q '^RESULT errors' "$work/run.$name.log"; then
    echo "FAIL: run $name did not finish (log in $work/run.$name.log)"
    status=2
    summary+=("$name: did not finish")
    continue
  fi
  python3 "$here/codeword_drop_check.py" "$work/case/cases/$test" "$work/case/frames.json" "$work/trace.$name.txt"
  code=$?
  dropped=$(grep -c '^D ' "$work/trace.$name.txt")
  if [ "$dropped" -gt 0 ]; then
    python3 "$here/codeword_drop_splice.py" "$repository" "$work/case/cases/$test" "$work/case/frames.json" \
      "$work/trace.$name.txt" || status=2
  fi
  if [ "$code" -eq 1 ]; then
    [ "$status" -eq 0 ] && status=1
    summary+=("$name: $dropped codewords dropped, a frame with wrong data and without pkt_error")
  elif [ "$code" -eq 0 ]; then
    summary+=("$name: $dropped codewords dropped, no frame with wrong data and without pkt_error")
  else
    status=2
    summary+=("$name: the check did not run")
  fi
done

echo
echo "=== summary"
for line in "${summary[@]}"; do
  echo "$line"
done
case $status in
  0) echo "RESULT: every frame across a dropped codeword arrived whole or cut at the gap" ;;
  1) echo "RESULT: REPRODUCED, a frame across a dropped codeword broke the rule" ;;
  *) echo "RESULT: INCOMPLETE, a step did not run" ;;
esac
exit $status
