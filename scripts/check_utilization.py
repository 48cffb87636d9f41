#!/usr/bin/env python3
# Core utilization

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO[ \t]+(\S+)(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
        for name, body in re.findall(r"^SITE[ \t]+(\S+)(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not masters:
        raise CannotRun("the LEF files hold no macro")
    return masters, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CannotRun(f"{path}: no ROW statements, so no core")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        components.append((words[1], words[2], (int(placed.group(2)), int(placed.group(3))) if placed else None))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: COMPONENTS says {section.group(1)} and lists {len(components)}")
    return int(units.group(1)), rows, components


def main():
    parser = argparse.ArgumentParser(description="Report cells and macros over the core area of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, pad and macro LEF files")
    parser.add_argument("--limit", type=float, default=0.60, help="highest utilization that passes")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"check_utilization: pass: {text}")
        else:
            failed += 1
            print(f"check_utilization: FAIL: {text}")

    try:
        # Read the views and the layout
        masters, sites = read_lefs(args.lef)
        print(f"check_utilization: {len(masters)} masters from {len(args.lef)} LEF files")
        units, rows, components = read_def(args.def_file)
        print(f"check_utilization: {args.def_file}, {len(components)} components, {len(rows)} rows")

        # Take the core from the rows
        heights = {sites[row[0]][1] for row in rows if row[0] in sites}
        if len(heights) != 1 or any(row[0] not in sites for row in rows):
            raise CannotRun("the rows use a site that the LEF files lack, or sites of several heights")
        row_height = heights.pop()
        left = min(int(row[1]) for row in rows) / units
        bottom = min(int(row[2]) for row in rows) / units
        right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / units
        top = max(int(row[2]) for row in rows) / units + row_height
        core_area = (right - left) * (top - bottom)
        print(f"check_utilization: core ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}), "
              f"{right - left:.2f} x {top - bottom:.2f} um, {core_area / 1e6:.4f} mm2")

        # Sum cells and macros inside the core
        # Fill and decap cells (CORE SPACER) are left out, because they only
        # take up what placement left free.
        cell_area = macro_area = spacer_area = 0.0
        cells = macros = 0
        unplaced = []
        for name, master, origin in components:
            if master not in masters:
                raise CannotRun(f"no LEF view of {master} ({name})")
            width, height, kind = masters[master]
            if kind.startswith("CORE") or kind.startswith("BLOCK"):
                if origin is None:
                    unplaced.append(name)
                    continue
                x, y = origin[0] / units, origin[1] / units
                if not (left - 1e-6 <= x < right and bottom - 1e-6 <= y < top):
                    continue
            if kind == "CORE SPACER":
                spacer_area += width * height
            elif kind.startswith("CORE"):
                cell_area += width * height
                cells += 1
            elif kind.startswith("BLOCK"):
                macro_area += width * height
                macros += 1
        utilization = (cell_area + macro_area) / core_area
        print(f"check_utilization: {cells} cells, {cell_area / 1e6:.4f} mm2")
        print(f"check_utilization: {macros} macros, {macro_area / 1e6:.4f} mm2")
        print(f"check_utilization: fill and decap, {spacer_area / 1e6:.4f} mm2 (not counted)")
        print(f"check_utilization: utilization {utilization:.1%} "
              f"({(cell_area + macro_area) / 1e6:.4f} of {core_area / 1e6:.4f} mm2)")

        judge(not unplaced, f"every cell and macro is placed ({len(unplaced)} unplaced"
              + (f", first {unplaced[0]})" if unplaced else ")"))
        judge(cells > 0, f"the core holds cells ({cells})")
        judge(utilization <= args.limit, f"utilization {utilization:.1%} against a limit of {args.limit:.1%}")
    except CannotRun as error:
        print(f"check_utilization: cannot run: {error}")
        failed += 1

    print(f"check_utilization: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
