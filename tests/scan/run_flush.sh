#!/usr/bin/env bash
# Scan flush of a stitched netlist
# Usage: tests/scan/run_flush.sh NETLIST CHAIN_REPORT NAME
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
report=$2
name=$3
build=$root/build/scan/$name
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
cd "$root"

for input in "$netlist" "$report"; do
  if [ ! -s "$input" ]; then
    echo "scan flush: $input is missing, run the layout first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Copy the inputs, since a layout run may rewrite them
cp "$report" "$build/scan_chains.rpt"
python3 tests/scan/netlist_for_sim.py "$netlist" "$build/fcsa_chip.v" || { echo "0 passed, 1 failed"; exit 1; }
python3 tests/scan/chain_lengths.py "$build/scan_chains.rpt" "$build/chain_lengths.svh" || { echo "0 passed, 1 failed"; exit 1; }

# Hold the report to the netlist it came from
# A routed netlist from an older placement has other chains, so the number of
# scan flops must equal the sum of the lengths.
flops=$(grep -cE '^\s*sg13g2_sdf' "$build/fcsa_chip.v")
listed=$(sed -n 's/.*CHAIN_LENGTH \[CHAIN_COUNT\] = .{\(.*\)};/\1/p' "$build/chain_lengths.svh" | tr ',' '+' | bc)
echo "scan flush: $flops scan flops in the netlist, $listed in the chain report"
if [ "$flops" -ne "$listed" ]; then
  echo "scan flush: the chain report does not belong to $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

# Compile the netlist with the cell models
start=$(date +%s)
bash tests/scan/scan_models.sh "$build/models" || { echo "0 passed, 1 failed"; exit 1; }
echo "scan flush: compiling $name"
if ! verilator --binary --timing -j "$threads" --top-module scan_flush_tb \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -O1 --Mdir "$build/obj" -I"$build" \
    -f "$build/models/files.f" "$build/fcsa_chip.v" tests/scan/scan_flush_tb.sv \
    > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "scan flush: compile failed, see $build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "scan flush: compiled in $(( $(date +%s) - start )) s"

# Shift from a random start state
start=$(date +%s)
"$build/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$build/flush.log"
status=${PIPESTATUS[0]}
echo "scan flush: simulated in $(( $(date +%s) - start )) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/flush.log" | tail -1)
if [ -z "$summary" ]; then
  echo "scan flush: the run ended without a result (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
  exit 1
fi
