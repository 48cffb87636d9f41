#!/usr/bin/env bash
# Lint the exchange table and run its unit bench at each granule size
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_exchange}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

rtl=(
  rtl/clock_gate.sv
  rtl/exchange_slot.sv
  rtl/exchange_scoreboard.sv
  rtl/exchange_timer.sv
  rtl/exchange_intake.sv
  rtl/exchange_order.sv
  rtl/exchange_drain.sv
  rtl/exchange_table.sv
)

timer_rtl=(
  rtl/clock_gate.sv
  rtl/exchange_timer.sv
)

status=0

# Lint at each granule size
for granule in 256 128 512; do
  echo "lint exchange_table GRANULE_BYTES=$granule"
  if ! verilator --lint-only -Wall -DFUNCTIONAL -GGRANULE_BYTES=$granule --top-module exchange_table \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}"; then
    status=1
  fi
done

# Read the RTL as synthesis does
echo "read exchange_table in Yosys"
if ! yosys -q -l "$build/yosys_read.log" -p "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; read_slang ${rtl[*]} --top exchange_table; hierarchy -top exchange_table; proc; check -assert" > /dev/null; then
  echo "  Yosys check failed, see $build/yosys_read.log"
  status=1
fi

# Build and run the bench, keeping its last line
run_bench() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
      --top-module exchange_table_tb "$@" -Mdir "$build/$name" -o "$name" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}" tests/unit/exchange_table/exchange_table_tb.sv \
      > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
  echo "run $name"
  "$build/$name/$name" +verilator+quiet +verilator+seed+1 | grep -v '^- ' | tee "$build/$name.log"
  if ! tail -n 1 "$build/$name.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    status=1
  fi
}

run_bench granule_256 -GGRANULE_BYTES=256
run_bench granule_128 -GGRANULE_BYTES=128
run_bench granule_512 -GGRANULE_BYTES=512
run_bench latency_7_5 -GBANK_READ_LATENCY=7 -GCMDMEM_READ_LATENCY=5

# Build and run the timer bench against its model
echo "build timer"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module exchange_timer_tb -Mdir "$build/timer" -o timer \
    tests/unit/lint.vlt "${timer_rtl[@]}" "${models[@]}" tests/unit/exchange_table/exchange_timer_tb.sv \
    > "$build/timer.build.log" 2>&1; then
  echo "run timer"
  "$build/timer/timer" +verilator+quiet +verilator+seed+1 | grep -v '^- ' | tee "$build/timer.log"
  if ! tail -n 1 "$build/timer.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    status=1
  fi
else
  echo "  build failed, see $build/timer.build.log"
  status=1
fi

# Build a bench on a patched copy of one source and check that it fails
run_bad_case() {
  local name=$1
  local top=$2
  local source=$3
  local patch_file=$4
  local fault=$5
  echo "build $name (must fail)"
  mkdir -p "$build/$name/rtl"
  cp "$source" "$build/$name/rtl/"
  if ! patch -s -d "$build/$name" -p1 < "$patch_file"; then
    echo "  $patch_file does not apply"
    status=1
    return
  fi
  local sources=("${rtl[@]}" tests/unit/exchange_table/exchange_table_tb.sv)
  if [ "$top" = exchange_timer_tb ]; then
    sources=("${timer_rtl[@]}" tests/unit/exchange_table/exchange_timer_tb.sv)
  fi
  local bad_sources=("${sources[@]/$source/$build/$name/$source}")
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
      --top-module "$top" -Mdir "$build/$name/obj" -o sim \
      tests/unit/lint.vlt "${bad_sources[@]}" "${models[@]}" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
  "$build/$name/obj/sim" +verilator+quiet +verilator+seed+1 | grep -v '^- ' > "$build/$name.log" || true
  tail -n 1 "$build/$name.log"
  if tail -n 1 "$build/$name.log" | grep -Eq ' 0 failed$'; then
    echo "  the bench missed $fault"
    status=1
  else
    echo "  the bench caught $fault"
  fi
}

# Show that the bench fails on a drain that reads a granule before it is complete
run_bad_case granule_early exchange_table_tb rtl/exchange_drain.sv tests/cases/exchange_drain_granule_early.patch "the early granule read"

# Show that the bench fails on a drain that counts a record delivered before the port is idle
run_bad_case early_delivery exchange_table_tb rtl/exchange_drain.sv tests/cases/exchange_drain_early_delivery.patch "the delivery before the port was idle"

# Show that the bench fails on a drain that starts from its copy of the head taken in the cycle of a pop
run_bad_case stale_head exchange_table_tb rtl/exchange_drain.sv tests/cases/exchange_drain_stale_head.patch "the start from the popped head"

# Show that the timer bench fails on an age taken from the stamp that a send in the cycle before the check replaces
run_bad_case timer_stale_age exchange_timer_tb rtl/exchange_timer.sv tests/cases/exchange_timer_stale_age.patch "the age from the replaced stamp"

# Show that the timer bench fails on a stamp fetched in the cycle that a send replaces it
run_bad_case timer_stale_stamp exchange_timer_tb rtl/exchange_timer.sv tests/cases/exchange_timer_stale_stamp.patch "the stamp fetched as it was replaced"

if [ "$status" -ne 0 ]; then
  echo "exchange table unit tests FAILED"
else
  echo "exchange table unit tests passed"
fi
exit "$status"
