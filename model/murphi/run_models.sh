#!/usr/bin/env bash
# Reorder protocol model runs

set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${1:-build/h_murphi}
time_limit=300
mkdir -p "$work_dir"

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0
for model in reorder_messages reorder_pipeline; do
  echo "== $model"

  # Generate the verifier
  echo "generating $work_dir/$model.c"
  if ! rumur --threads 2 --deadlock-detection stuck --pack-state off \
      --set-capacity 2000000000 --output "$work_dir/$model.c" "$source_dir/$model.m"; then
    echo "FAIL: $model: rumur failed"
    failures=$((failures + 1))
    continue
  fi

  # Compile it
  echo "compiling $work_dir/$model"
  if ! cc -std=c11 -O2 -mcx16 -o "$work_dir/$model" "$work_dir/$model.c" -lpthread; then
    echo "FAIL: $model: compile failed"
    failures=$((failures + 1))
    continue
  fi

  # Run it under the time limit
  echo "checking, log in $work_dir/$model.log"
  start=$(date +%s)
  timeout "$time_limit" "$work_dir/$model" > "$work_dir/$model.log" 2>&1 &
  verifier=$!
  ticks=0
  while kill -0 "$verifier" 2> /dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 15)) -eq 0 ] && kill -0 "$verifier" 2> /dev/null; then
      progress=$(grep -o '[0-9]* states explored in [0-9]*s' "$work_dir/$model.log" | tail -n 1)
      echo "  ${progress:-starting}"
    fi
  done
  wait "$verifier"
  status=$?
  elapsed=$(( $(date +%s) - start ))

  # Report the result
  grep -E '^\s+cover ' "$work_dir/$model.log" | sed 's/^\s*/  /'
  summary=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$work_dir/$model.log" | sed 's/^\s*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model: no result within ${time_limit} s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work_dir/$model.log"; then
    echo "FAIL: $model: $(grep -A2 'error trace for' "$work_dir/$model.log" | tail -n 1 | sed 's/^\s*//')"
    echo "  $summary"
    failures=$((failures + 1))
  else
    echo "PASS: $model: $summary (${elapsed} s wall)"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model: $failures failed"
  exit 1
fi
echo "model: all passed"
