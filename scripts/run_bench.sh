#!/usr/bin/env bash
# Top-level testbench with Verilator, every run or the tests named
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
out=${BENCH_OUT:-$root/build/bench}
mkdir -p "$out"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

# design files and runs
if [ -f design.json ]; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
  mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  sources=$(ls rtl/*.sv)
  period=0.941
  runs=()
  for name in workload decoder_rate errors split_sync backpressure resets contention framing; do
    runs+=("+test=$name")
  done
fi
sources=${BENCH_SOURCES:-$sources}

# The bench instantiates dstc without parameters, so another CHIEN_PAR is built from a copy of the top.
if [ -n "${BENCH_CHIEN_PAR:-}" ]; then
  top=$(echo "$sources" | tr ' ' '\n' | grep -m 1 '/dstc\.sv$\|^dstc\.sv$') || { echo "FAIL: no dstc.sv among the sources"; exit 1; }
  sed "s/^\( *parameter int CHIEN_PAR = \)[0-9]*$/\1$BENCH_CHIEN_PAR/" "$top" > "$out/dstc.sv"
  if ! grep -qx "  parameter int CHIEN_PAR = $BENCH_CHIEN_PAR" "$out/dstc.sv"; then
    echo "FAIL: CHIEN_PAR of $top could not be set to $BENCH_CHIEN_PAR"
    exit 1
  fi
  sources=$(echo "$sources" | tr ' ' '\n' | sed "s|^$top\$|$out/dstc.sv|" | paste -sd ' ' -)
fi
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# build
rm -rf "$out/obj"
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module dstc_tb --Mdir "$out/obj" -o dstc_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $sources macros/models/*.sv tb/*.sv > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "FAIL: the bench does not build (log in $out/build.log)"
  exit 1
fi

# runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/dstc_tb" +verilator+seed+1 $run ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v '^FIGURE \|^- ' | grep -v '^\s*$' | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' - | sed 's/,/, /g')
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    printf 'PASS %-20s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '^ERROR\|%Error\|%Fatal' "$log" || echo "$verdict")
    printf 'FAIL %-20s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done
printf 'bench: %d runs, %d failed, %.1f s of runs (logs in %s)\n' "${#runs[@]}" "$failed" \
  "$(echo "$(date +%s.%N) - $total_start" | bc)" "$out"
[ "$failed" -eq 0 ]
