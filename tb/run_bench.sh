#!/usr/bin/env bash
# Chip testbench runner
#
# Usage: tb/run_bench.sh [RUN|all] [SIMULATOR]
# RUN is a run name such as workload or ppm_fast. The simulator is verilator unless
# another is named, whose script is tools/bench_SIMULATOR.sh. BENCH_BUILD moves the build
# folder from build/bench, so that runs side by side don't share one. BENCH_PATCH names a
# patch that is applied to a copy of the RTL in the build folder.

set -euo pipefail

cd "$(dirname "$0")/.."
run="${1:-all}"
simulator="${2:-verilator}"
build=${BENCH_BUILD:-build/bench}
period_ns=9.412
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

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

# Long runs stay out of all and run only by name
long_runs=(
  "timeout_max|+test=timeout_max"
)
if [ "$run" != all ]; then
  runs+=("${long_runs[@]}")
fi

mkdir -p "$build"

# List the sources: the RTL as design.json names it, else (or with BENCH_ALL_RTL=1) every
# file in rtl/
if [ -f design.json ] && [ -z "${BENCH_ALL_RTL:-}" ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  rtl=(rtl/fcsa_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/fcsa_pkg.sv ] || rtl+=("$file")
  done
fi

# Copy the RTL and apply BENCH_PATCH to the copy
if [ -n "${BENCH_PATCH:-}" ]; then
  rm -rf "$build/source"
  for file in "${rtl[@]}"; do
    mkdir -p "$build/source/$(dirname "$file")"
    cp "$file" "$build/source/$file"
  done
  if ! patch -s -p1 -d "$build/source" < "$BENCH_PATCH"; then
    echo "$BENCH_PATCH does not apply to the RTL"
    exit 1
  fi
  echo "RTL patched with $BENCH_PATCH in $build/source"
  rtl=("${rtl[@]/#/$build/source/}")
fi

cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
bench=(tb/fcsa_tb_pkg.sv tb/fcsa_target.sv tb/fcsa_emulator.sv tb/fcsa_spi_host.sv tb/fcsa_tb.sv)

# Write the file list for other simulators
printf '%s\n' "+incdir+tb" "+define+FUNCTIONAL" "${cells[@]}" "${rtl[@]}" "${bench[@]}" \
  > "$build/files.f"

if [ "$simulator" != verilator ]; then
  exec "tools/bench_$simulator.sh" "$run" "$build/files.f"
fi

# Build
echo "building the testbench in $build"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module fcsa_tb -Itb -j 4 --Mdir "$build/obj" -o fcsa_tb \
  "${cells[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  }
echo "built in $(( $(date +%s) - start )) s"

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name="${entry%%|*}"
  plusargs="${entry#*|}"
  if [ "$run" != all ] && [ "$run" != "$name" ]; then
    continue
  fi
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/fcsa_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # Judge the last line before the simulator's own report, as sign-off does
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  printf '%-16s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$figures"
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run named $run"
  exit 1
fi
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
