#!/usr/bin/env bash
# Gate-level cell models
# Writes the kit's cells and pads as Verilog from their Liberty views, and a
# file list with the project's clock gate model and the kit's SRAM models.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/scan/models}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Write the cells from Liberty
echo "models: standard cells from Liberty"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/sg13g2_cells.v"
grep -q "module sg13g2_sdfrbpq_1(" "$out/sg13g2_cells.v"

# Write the pads from Liberty
echo "models: I/O pads from Liberty"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $out/sg13g2_pads.v"
grep -q "module sg13g2_IOPadIn(" "$out/sg13g2_pads.v"

# Stop if the kit ever models the clock gate itself
if grep -q "module sg13g2_slgcp_1(" "$out/sg13g2_cells.v"; then
  echo "models: read_liberty now writes sg13g2_slgcp_1, drop the project's model" >&2
  exit 1
fi

cat > "$out/files.f" <<LIST
$out/sg13g2_cells.v
$out/sg13g2_pads.v
$root/tests/scan/sg13g2_slgcp_1.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
LIST
echo "models: $out/files.f"
