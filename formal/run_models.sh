#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/context/models}
threads=${MODEL_THREADS:-2}
mkdir -p "$work"

for tool in rumur gcc; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

status=0
for model in context_messages context_sequencer; do
  rumur --quiet --deadlock-detection stuck --pack-state off --threads "$threads" \
    --output "$work/$model.c" "$root/formal/$model.m"
  gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread
  start=$(date +%s)
  if "$work/$model" > "$work/$model.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states' "$work/$model.log" | tail -1)
  echo "model $model: $result, $states, ${seconds} s (log in $work/$model.log)"
done
exit $status
