#!/usr/bin/env bash
# Whole sign-off: the level to GDS, the sign-off command, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff/own
JOBS=${JOBS:-8}
# The signed-off database: the ECO's output (eco, the default), or the flow's
# final stage (base) where no ECO was run
VARIANT=${DSTC_SIGNOFF_VARIANT:-eco}
case "$VARIANT" in
  eco) FLOW_TARGET=flow-eco ;;
  base) FLOW_TARGET=flow-final ;;
  *) echo "make signoff: DSTC_SIGNOFF_VARIANT is eco or base, not $VARIANT"; exit 1 ;;
esac
RESULTS=build/flow/results/asap7/dstc/$VARIANT
export DSTC_SIGNOFF_VARIANT=$VARIANT DSTC_PICTURE_VARIANT=$VARIANT

# Own checks listed in signoff/pending (a key without a colon) count as open
pending_keys=()
if [ -f signoff/pending ]; then
  while read -r key _; do
    case "$key" in
      ''|'#'*|*:*) ;;
      *) pending_keys+=("$key") ;;
    esac
  done < signoff/pending
fi

passed=0
open=0
failed=0
results=()

# A step's outcome: pass, open (listed in signoff/pending) or failed. As in CI,
# only exit status 1, the miss itself, is open; a check that did not finish fails.
record_step() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    results+=("pass  $name")
    echo "--- $name passed"
    return
  fi
  local listed=0
  for key in "${pending_keys[@]}"; do
    [ "$key" = "$name" ] && [ "$status" -eq 1 ] && listed=1
  done
  if [ "$listed" -eq 1 ]; then
    open=$((open + 1))
    results+=("open  $name (signoff/pending)")
    echo "--- $name failed, listed in signoff/pending; last lines:"
  else
    failed=$((failed + 1))
    results+=("FAIL  $name")
    echo "--- $name FAILED; last lines:"
  fi
  tail -n 20 "build/signoff/own/$name.log"
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "build/signoff/own/$name.log" 2>&1
  record_step "$name" $?
}

# A step in the background, judged by finish_step
start_step() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  rm -f "build/signoff/own/$name.status"
  ( "$@" > "build/signoff/own/$name.log" 2>&1; echo $? > "build/signoff/own/$name.status" ) &
}

finish_step() {
  local name=$1
  wait
  local status=1
  [ -s "build/signoff/own/$name.status" ] && status=$(cat "build/signoff/own/$name.status")
  record_step "$name" "$status"
}

# The level to GDS
step flow make "$FLOW_TARGET"

# The sign-off command: SIGNOFF PASS, or OPEN with every miss in signoff/pending
# SIGNOFF_RECORD=1 writes the figures to runs/signoff.csv, for a run that moved them
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
# Hand-off views first, since the sign-off command compares them with the
# committed ones. The command then runs beside the own checks, which take few
# threads.
step views make views
start_step signoff signoff run signoff/dstc.toml -D variant="$VARIANT" -j "$JOBS" "${record[@]}" --out build/signoff/full

# Own checks on the final database and netlists
step scan_shift python3 scripts/scan_shift_sim.py "$RESULTS/6_final.odb" \
  --chains "$RESULTS/scan_chains_cts.tsv" --work build/signoff/own/scan_final
step four_state bash scripts/four_state_reset.sh
step cell_audit make audit
step floorplan make flow-floorplan-check DSTC_CHECKED_ODB="$(pwd)/$RESULTS/6_final.odb"
step clock_report make clock-report
step picture make flow-routed-picture

finish_step signoff

echo
printf '%s\n' "${results[@]}"
echo "make signoff: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
