#!/usr/bin/env bash
# Run the link unit testbenches
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_link}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

coding=(rtl/forms_8b10b.sv rtl/encoder_8b10b.sv rtl/decoder_8b10b.sv rtl/crc32_word.sv)
receive=(rtl/rx_capture.sv rtl/rx_aligner.sv rtl/rx_word.sv rtl/rx_link.sv)
transmit=(rtl/clock_gate.sv rtl/clock_inv.sv rtl/tx_link_state.sv rtl/tx_prefetch.sv
          rtl/tx_scheduler.sv rtl/tx_framer.sv rtl/tx_output.sv rtl/tx_link.sv)
rtl=(rtl/fcsa_pkg.sv "${coding[@]}" "${receive[@]}" "${transmit[@]}")
status=0

# Lint each link against the kit models
for top in rx_link tx_link; do
  echo "lint $top"
  if ! verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}"; then
    status=1
  fi
done

# Read each link into synthesis and check the netlist structure
for top in rx_link tx_link; do
  echo "synthesis read $top"
  if ! yosys -q -l "$build/read_$top.log" \
      -p "read_liberty -lib $library; read_slang ${rtl[*]}; hierarchy -top $top; proc; check -assert" \
      > /dev/null 2>&1; then
    echo "  failed, see $build/read_$top.log"
    status=1
  fi
done

# Build a bench
build_bench() {
  local name=$1
  local top=$2
  local parameters=$3
  shift 3
  local sources=("$@")
  echo "build $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" $parameters -Mdir "$build/$name" -o "$name" \
      tests/unit/lint.vlt "${rtl[@]}" "${models[@]}" "${sources[@]}" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    status=1
    return
  fi
}

# Run a bench and compare its summary line with the expected outcome
run() {
  local name=$1
  local expect=$2
  shift 2
  echo "run $name $*"
  "$build/$name/$name" +verilator+quiet "$@" | tee "$build/$name.log"
  if grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$expect" ]; then
    echo "  expected $expect, got $result"
    status=1
  fi
}

build_bench code_8b10b code_8b10b_tb "" tests/unit/link/code_8b10b_tb.sv
run code_8b10b pass
run code_8b10b fail +vectors=tests/cases/link_code_8b10b_bad.vec

build_bench crc32_word crc32_word_tb "" tests/unit/link/crc32_word_tb.sv
run crc32_word pass

build_bench rx_link rx_link_tb "" tests/unit/link/rx_link_tb.sv
run rx_link pass

build_bench tx_link_state tx_link_state_tb "" tests/unit/link/tx_link_state_tb.sv
run tx_link_state pass

for latencies in "4 3" "9 11" "17 6"; do
  set -- $latencies
  build_bench "link_$1_$2" link_tb "-GBANK_LATENCY=$1 -GCMDMEM_LATENCY=$2" \
    tests/unit/link/link_node.sv tests/unit/link/link_tb.sv
  run "link_$1_$2" pass
done

if [ "$status" -ne 0 ]; then
  echo "link unit tests FAILED"
else
  echo "link unit tests passed"
fi
exit "$status"
