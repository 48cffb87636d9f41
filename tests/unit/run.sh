#!/usr/bin/env bash
# Run the memory-side unit testbenches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_memory}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Kit models: SRAM behaviour and the clock gate cell
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

rtl=(
  rtl/fcsa_pkg.sv
  rtl/clock_gate.sv
  rtl/sram_1024x32.sv
  rtl/sram_64x64.sv
  rtl/bank_stage.sv
  rtl/bank_arbiter.sv
  rtl/command_memory.sv
  rtl/placement_pending.sv
  rtl/placement.sv
)

cd "$root"
status=0

# Lint the units against the kit models
for top in bank_arbiter command_memory placement; do
  echo "lint $top"
  if ! verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}"; then
    status=1
  fi
done

# Build and run each bench, and keep its last line
run_bench() {
  local name=$1
  local top=$2
  local source=$3
  local parameter=$4
  shift 4
  echo "build $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" $parameter -Mdir "$build/$name" -o "$name" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}" "$source" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
  echo "run $name $*"
  "$build/$name/$name" +verilator+quiet "$@" | tee "$build/$name.log"
  if ! tail -n 1 "$build/$name.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    status=1
  fi
}

run_bench bank_arbiter bank_arbiter_tb tests/unit/bank_arbiter/bank_arbiter_tb.sv "" +seed=1
run_bench command_memory command_memory_tb tests/unit/bank_arbiter/command_memory_tb.sv "" +seed=1
for granule in 256 128 512; do
  run_bench placement_$granule placement_tb tests/unit/placement/placement_tb.sv -GGRANULE_BYTES=$granule +seed=1
done

if [ "$status" -ne 0 ]; then
  echo "unit tests FAILED"
else
  echo "unit tests passed"
fi
exit "$status"
