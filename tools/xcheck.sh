#!/usr/bin/env bash
# Unknown-output check in Poppy
# Usage: tools/xcheck.sh FILES.f NAME
# Runs the bench in four-state logic and judges its closing line and exit code.
set -uo pipefail

cd "$(dirname "$0")/.."
files=$1
name=$2
log=build/xcheck/$name/sim.log
seed=${XCHECK_SEED:-1}

echo "xcheck: simulating $name in Poppy, four-state"
start=$(date +%s)
poppy sim -f "$files" --top xcheck_tb --timescale 1ns/1ps --seed "$seed" --threads 4 \
  --build-threads 4 -nospecify > "$log" 2>&1
status=$?
grep -v '^poppy: ' "$log" | grep -E 'ns: |: pass|: FAIL|passed, '
echo "xcheck: $name ran in $(( $(date +%s) - start )) s, exit $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [ -z "$summary" ]; then
  tail -20 "$log"
  echo "xcheck: $name ended without a result"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
  exit 1
fi
