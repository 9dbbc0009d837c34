#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur comes from the apt package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Deadlock is checked by the liveness property "pipes drain". The built-in check is off because every run ends in a
# drained state with no rule left to fire once its traffic is spent.
failed=0
for name in handover_messages egress_pipeline; do
  rumur --threads "$threads" --deadlock-detection off --pack-state off --colour off \
    --output "$out/$name.c" "$root/model/$name.m"
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?

  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, past the limit of $limit s (log in $out/$name.log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL, $states"
    grep -A 3 -E 'error trace for|not hit' "$out/$name.log" | head -n 20 || true
    echo "(log in $out/$name.log)"
    failed=1
  else
    echo "$name: PASS, $states"
  fi
done
exit $failed
