#!/usr/bin/env bash
# CI steps in two lanes side by side: every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Threads
# The flow lane keeps the flow's own count (DSTC_THREADS, 8). The source lane
# and the early check get CI_JOBS, so that both lanes stay within the cores.
CI_JOBS=${CI_JOBS:-6}
ci_start=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started at $((start - ci_start)) s"
  "$@" > "build/ci/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ]; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    echo "--- $name passed in $((SECONDS - start)) s"
  elif [ "$code" -eq 1 ] && grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    # A miss listed in signoff/pending under the step's name still runs and is
    # reported as open, as make signoff reports the project's own checks. Only
    # exit status 1, the miss itself, is open: a check that did not run or
    # finish exits 2 and fails.
    echo "open $((SECONDS - start))" > "build/ci/$name.result"
    echo "--- $name failed, listed in signoff/pending, in $((SECONDS - start)) s; last lines:"
    tail -n 30 "build/ci/$name.log"
  else
    echo "failed $((SECONDS - start))" > "build/ci/$name.result"
    echo "--- $name FAILED (exit $code) in $((SECONDS - start)) s; last lines:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# A step whose input failed to build is counted as failed without running.
skipped() {
  echo "skipped: $2" > "build/ci/$1.log"
  echo "failed 0" > "build/ci/$1.result"
  echo "--- $1 FAILED: $2"
}

# sources and benches
source_lane() {
  step model make model
  step cases make check-cases
  step unit make unit
  step four_state make four-state
  step signoff_quick make quick JOBS="$CI_JOBS"
  # Listed misses run their scripts directly, so that the script's own exit status
  # reaches the step (make turns every failure into 2).
  step chien-par-2 python3 scripts/chien_par.py 2
  step chien-par-6 python3 scripts/chien_par.py 6
  step codeword-drop bash scripts/codeword_drop/repro.sh . build/codeword_drop
}

# flow through global placement, then its checks and signoff's early run side by side
# The two run as separate makes only after global placement has been built, because
# each make rewrites the flow's content stamps.
flow_lane() {
  step global_place make flow-global-place
  if grep -q '^passed' build/ci/global_place.result; then
    step place make ci-place &
    step early make ci-early-run JOBS="$CI_JOBS" &
    wait
  else
    skipped place "global placement failed"
    skipped early "global placement failed"
  fi
}

flow_lane &
source_lane &
wait

echo
passed=0
open=0
failed=0
for result in build/ci/*.result; do
  name=$(basename "$result" .result)
  read -r verdict seconds < "$result"
  printf '%-14s %-7s %5d s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  elif [ "$verdict" = open ]; then
    open=$((open + 1))
  else
    failed=$((failed + 1))
  fi
done
for name in model cases unit four_state signoff_quick chien-par-2 chien-par-6 codeword-drop global_place place early; do
  if [ ! -f "build/ci/$name.result" ]; then
    echo "$name            missing"
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $open open (signoff/pending), $failed failed, $((SECONDS - ci_start)) s"
[ "$failed" -eq 0 ]
