#!/usr/bin/env bash
# Chip testbench runs in Poppy
#
# Usage: tools/bench_poppy.sh RUN|all FILES.f
# tb/run_bench.sh writes FILES.f and calls this script when Poppy is named. Each run is
# built and simulated in one call, in four-state logic, from the project's root.

set -uo pipefail

cd "$(dirname "$0")/.."
run="${1:-all}"
files="${2:-build/bench/files.f}"
build=build/bench/poppy
seed="${POPPY_SEED:-1}"
period_ns=9.412
mkdir -p "$build"

runs=(
  "workload|+test=workload"
  "credit|+test=credit"
  "resets|+test=resets"
  "reset_min|+test=reset_min"
  "reset_crossing|+test=reset_crossing"
  "short_reads|+test=short_reads"
  "frame_errors|+test=frame_errors"
  "rsp_sense|+test=rsp_sense"
  "spi|+test=spi"
  "ppm_fast|+test=ppm_fast"
  "ppm_slow|+test=ppm_slow"
  "link|+test=link"
)

passed=0
failed=0
for entry in "${runs[@]}"; do
  name="${entry%%|*}"
  plusargs="${entry#*|}"
  if [ "$run" != all ] && [ "$run" != "$name" ]; then
    continue
  fi
  log="$build/$name.log"
  echo "running $name in Poppy"
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f "$files" --top fcsa_tb --timescale 1ns/1ps --seed "$seed" --threads 4 \
    $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  # Judge the bench's last line, leaving out Poppy's own summary lines
  verdict=$(grep -v -e '^poppy: ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-16s %-5s %5d s  %s\n' "$name" "$result" "$(( $(date +%s) - start ))" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
