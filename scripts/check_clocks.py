#!/usr/bin/env python3
"""Clock tree targets"""

import argparse
import pathlib
import sys

# Insertion is taken from the clock pad's pad pin, so the board driver and the
# bond pad that the constraints model are left out. Spread is the latest less
# the earliest arrival over the rows' clock pins.
# In the shift mode every register runs from ref_clk, so its row covers them all.
TARGETS = {
    "func": {"ref_clk": {"insertion_ns": 3.5, "spread_ns": 0.7},
             "rx_clk": {"insertion_ns": 3.5, "spread_ns": 0.5}},
    "shift": {"ref_clk": {"insertion_ns": 3.5, "spread_ns": 0.7}},
}
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COLUMNS = ["clock", "pins", "port_min", "port_max", "pad_min", "pad_max", "spread_ns"]


def read_report(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ValueError(f"{path}: unexpected header {lines[:1]}")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        numbers = fields[-6:]
        name = " ".join(fields[:-6])
        try:
            rows[name] = {
                "pins": int(numbers[0]),
                "pad_max": float(numbers[4]),
                "spread_ns": float(numbers[5]),
            }
        except (ValueError, IndexError):
            raise ValueError(f"{path}: cannot read line '{line}'")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the stage's clocks folder, with MODE_CORNER.rpt files")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    passed = 0
    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.rpt"
            print(f"clocks: {mode} mode, {corner} corner, {path}")
            try:
                rows = read_report(path)
            except (OSError, ValueError) as error:
                print(f"  FAIL cannot read the report: {error}")
                failed += 1
                continue
            for clock, target in TARGETS[mode].items():
                row = rows.get(clock)
                if row is None or row["pins"] == 0:
                    print(f"  FAIL {clock}: no row with clock pins in the report")
                    failed += 1
                    continue
                misses = []
                if row["pad_max"] > target["insertion_ns"]:
                    misses.append(f"insertion {row['pad_max']:.3f} ns over {target['insertion_ns']} ns")
                if row["spread_ns"] > target["spread_ns"]:
                    misses.append(f"spread {row['spread_ns']:.3f} ns over {target['spread_ns']} ns")
                verdict = "FAIL" if misses else "pass"
                detail = "; ".join(misses) if misses else (
                    f"insertion {row['pad_max']:.3f} ns, spread {row['spread_ns']:.3f} ns")
                print(f"  {verdict} {clock}: {detail}")
                if misses:
                    failed += 1
                else:
                    passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
