#!/usr/bin/env bash
# Simulation models of the kit cells
# Writes build/kit_models/files.f, the list of kit model files that the RTL and
# its benches compile with. The I/O pads' own Verilog declares the pad pin as
# inout, which Verilator refuses on an input port, so their models are written
# from the Liberty view instead, where the pad pin has its direction.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/kit_models}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Write the pad models from Liberty
echo "kit models: I/O pads from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $out/sg13g2_io_pads.v"
grep -q "module sg13g2_IOPadIn(" "$out/sg13g2_io_pads.v"

# List every model file
cat > "$out/files.f" <<LIST
+define+FUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$out/sg13g2_io_pads.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
LIST
echo "kit models: $out/files.f"
