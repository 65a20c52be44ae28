#!/usr/bin/env bash
# The ECO stage, tried again where the detailed router finds a pin without
# an access point (DRT-1231) on a net whose wires it kept. Each such pin goes
# into the list that flow/eco.tcl reads, and its net is routed again from its
# guide in the next try. Any other failure, or a third failed try, fails.
# Usage: eco_run.sh PIN_LIST LOG COMMAND...
set -uo pipefail
pins=$1
log=$2
shift 2
: > "$pins"
for try in 1 2 3; do
  echo "eco_run: try $try, $(wc -l < "$pins") pins listed for rerouting"
  "$@" && exit 0
  found=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u)
  if [ -z "$found" ]; then
    echo "eco_run: the ECO failed without DRT-1231; see $log"
    exit 1
  fi
  before=$(wc -l < "$pins")
  printf '%s\n' $found >> "$pins"
  sort -u -o "$pins" "$pins"
  if [ "$(wc -l < "$pins")" -eq "$before" ]; then
    echo "eco_run: DRT-1231 again on pins already listed: $found"
    exit 1
  fi
done
echo "eco_run: three tries failed"
exit 1
