#!/usr/bin/env bash
# Run every unit testbench
# Each group runs in its own build folder, side by side, and passes only on
# exit status 0; its log is kept in build/unit/.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/unit
mkdir -p "$logs"
cd "$root"

groups=(periphery memory link exchange)
declare -A commands=(
  [periphery]="make -C tests/unit all BUILD=$root/build/unit/periphery"
  [memory]="BUILD_DIR=$root/build/unit/memory tests/unit/run.sh"
  [link]="BUILD_DIR=$root/build/unit/link tests/unit/link/run.sh"
  [exchange]="BUILD_DIR=$root/build/unit/exchange tests/unit/exchange_table/run.sh"
)

# Start every group
declare -A jobs
for group in "${groups[@]}"; do
  echo "unit: start $group"
  bash -c "${commands[$group]}" > "$logs/$group.log" 2>&1 &
  jobs[$group]=$!
done

# Collect the results
passed=0
failed=0
for group in "${groups[@]}"; do
  if wait "${jobs[$group]}"; then
    echo "unit: $group passed"
    passed=$((passed + 1))
  else
    echo "unit: $group FAILED, last lines of $logs/$group.log:"
    tail -n 20 "$logs/$group.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
