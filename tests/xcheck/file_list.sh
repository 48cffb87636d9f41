#!/usr/bin/env bash
# File list of the unknown-output check
# Usage: tests/xcheck/file_list.sh NAME [--patch FILE | --netlist FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
shift
patch_file=""
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "file list: unknown option $1" >&2; exit 1 ;;
  esac
done
build=$root/build/xcheck/$name
cd "$root"
rm -rf "$build"
mkdir -p "$build"

bash scripts/kit_sim_models.sh "$build/kit_models"
cp "$build/kit_models/files.f" "$build/files.f"

# List the design: the RTL of design.json, a patched copy of it, or a netlist
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "file list: $netlist is missing, run synthesis first" >&2
    exit 1
  fi
  echo "$root/$netlist" >> "$build/files.f"
  echo "file list: netlist $netlist"
else
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  source_root=$root
  if [ -n "$patch_file" ]; then
    source_root=$build/source
    for file in $files; do
      mkdir -p "$source_root/$(dirname "$file")"
      cp "$file" "$source_root/$file"
    done
    patch -p1 -d "$source_root" < "$patch_file"
    echo "file list: RTL patched with $patch_file"
  fi
  for file in $files; do
    echo "$source_root/$file" >> "$build/files.f"
  done
  echo "file list: $(echo "$files" | wc -l) RTL files"
fi
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$build/files.f"
echo "file list: $build/files.f"
