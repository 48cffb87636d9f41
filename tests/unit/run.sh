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
  if ! verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" --quiet-stats \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}"; then
    status=1
  fi
done

# Read the units as synthesis will
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)
for top in bank_arbiter command_memory placement; do
  echo "read $top"
  script=""
  for lib in "${liberty[@]}"; do
    script+="read_liberty -lib $lib; "
  done
  script+="read_slang ${rtl[*]} --top $top; hierarchy -top $top; proc; check -assert"
  if ! TMPDIR=/tmp yosys -q -l "$build/$top.read.log" -p "$script" > /dev/null; then
    echo "  read failed, see $build/$top.read.log"
    status=1
  fi
done

# Build and run each bench, and check its summary line
run_bench() {
  local name=$1
  local top=$2
  local source=$3
  local parameter=$4
  shift 4
  echo "build $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" $parameter -Mdir "$build/$name" -o "$name" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}" "$source" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
  echo "run $name $*"
  if ! "$build/$name/$name" +verilator+quiet "$@" | tee "$build/$name.log"; then
    echo "  $name stopped with an error"
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -n 1 || true)
  if [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
    echo "  $name: ${summary:-no summary line}"
    status=1
  fi
}

run_bench bank_arbiter bank_arbiter_tb tests/unit/bank_arbiter/bank_arbiter_tb.sv "" +seed=1
run_bench command_memory command_memory_tb tests/unit/bank_arbiter/command_memory_tb.sv "" +seed=1
for granule in 256 128 512; do
  run_bench placement_$granule placement_tb tests/unit/placement/placement_tb.sv -GGRANULE_BYTES=$granule +seed=1
done

# Show that the benches catch a known fault: each patch must make its bench fail
run_bad_case() {
  local name=$1
  local top=$2
  local source=$3
  local patch_file=$4
  local target
  local sources=()
  target=$(sed -n 's/^--- //p' "$patch_file" | head -n 1)
  if [ -z "$target" ]; then
    echo "  $patch_file names no file"
    status=1
    return
  fi
  mkdir -p "$build/$name"
  if ! patch -s -o "$build/$name/$(basename "$target")" "$target" "$patch_file"; then
    echo "  $patch_file does not apply"
    status=1
    return
  fi
  for file in "${rtl[@]}"; do
    if [ "$file" = "$target" ]; then
      sources+=("$build/$name/$(basename "$target")")
    else
      sources+=("$file")
    fi
  done
  echo "bad case $patch_file"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" -Mdir "$build/$name/obj" -o "$name" \
      tests/unit/lint.vlt "${sources[@]}" "${models[@]}" "$source" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
  "$build/$name/obj/$name" +verilator+quiet +seed=1 > "$build/$name.log" || true
  grep -E 'FAILED|^[0-9]+ passed' "$build/$name.log" | sed 's/^/  /'
  if grep -Eq '^[0-9]+ passed, 0 failed$' "$build/$name.log"; then
    echo "  the bench missed the fault"
    status=1
  else
    echo "  caught"
  fi
}

run_bad_case bad_bank_arbiter bank_arbiter_tb tests/unit/bank_arbiter/bank_arbiter_tb.sv \
  tests/cases/bank_arbiter_early_return_select.patch
run_bad_case bad_placement placement_tb tests/unit/placement/placement_tb.sv \
  tests/cases/placement_late_busy.patch

if [ "$status" -ne 0 ]; then
  echo "unit tests FAILED"
else
  echo "unit tests passed"
fi
exit "$status"
