#!/usr/bin/env python3
# The kit's DRC decks on the pad ring cells and what the top draws over them
#
# The sign-off command holds the kit's pad ring cells as black boxes: it
# compares their pins and checks spacing and shorts to their metal, but a via
# of the top that lands on or beside the cell's own vias breaks the kit's cut
# rules unseen. This check cuts a window around each of the kit's pad ring
# cells (I/O pads, corners, pad fillers and bond pads), or each of those that
# --cells names, out of the final GDS, the cell's own layout and the top's
# shapes together. It runs the kit's DRC runner on the windows with the main
# deck, and KLayout with the kit's extra rules, all but the density rules,
# which need the whole die; with --back-end, only the main deck's back-end
# tables run. It fails on any marker that touches a pad ring cell. A marker in
# a window's margin only, clear of every pad ring cell, is printed and not
# counted: the cut leaves slivers and cut devices at the window's edge, and
# sign-off judges the top's shapes there.
#
# Two kinds of marker are left out, and printed, where they lie within 12 um
# of a bond pad: Pad.fR (the exit length of metal from a bond pad, one category a
# metal) and Pad.d1R (11.2 um from a pad opening to Activ), both recommended
# rules. The kit's I/O cells have metal ports and Activ within a few um of
# the edge where the kit's bond pad stands, so every bond pad placed as the
# kit places it breaks both. Sign-off notes Pad.fR for the same reason.

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

PAD_RING_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner$|sg13g2_Filler[0-9]+$|bondpad_70x70$)")
KIT_PAIRS = {
    "Pad.fR": "the kit's bond pad against its own I/O cell",
    "Pad.d1R": "the kit's bond pad against its own I/O cell",
}
BOND_PAD = "bondpad_70x70"
BOND_PAD_REACH = 12.0  # um: both rules look 7 and 11.2 um out from the pad opening
WINDOW_CELL = "pad_windows"


def fail(message):
    print(f"check_pad_drc: {message}")
    print("check_pad_drc: 0 passed, 1 failed")
    return 1


def item_boxes(database, item):
    """Bounding boxes of an item's values, in um"""
    boxes = []
    for value in item.each_value():
        if value.is_box():
            boxes.append(value.box())
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
    return boxes


def top_boxes(database, cell_id, boxes, depth=0):
    """The boxes of a marker in a cell, at each place of that cell in the window cell; None if unplaced"""
    cell = database.cell_by_id(cell_id)
    if cell.name() == WINDOW_CELL:
        return boxes
    if depth > 32:
        return None
    placed = []
    for reference in cell.each_reference():
        moved = [box.transformed(reference.trans) for box in boxes]
        upper = top_boxes(database, reference.parent_cell_id, moved, depth + 1)
        if upper is None:
            return None
        placed += upper
    return placed or None


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC decks on windows around the pad ring cells of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--work", required=True, help="folder for the windows, the runner's reports and the report")
    parser.add_argument("--margin", type=float, default=10.0, help="window margin around each pad ring cell, um")
    parser.add_argument("--parts", type=int, default=4, help="parts of the deck that run side by side")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds the runner may take")
    parser.add_argument("--cells", default=None,
                        help="regular expression of the pad ring cells to take windows around (default: all)")
    parser.add_argument("--back-end", action="store_true",
                        help="the main deck's back-end tables alone, without its front-end, off-grid and angle "
                             "tables and without the extra rules")
    args = parser.parse_args()
    # KLayout's DRC takes a relative report path from the input's folder
    args.work = os.path.abspath(args.work)

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return fail("PDK_ROOT is not set, so the kit's DRC runner cannot be found")
    runner = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        return fail(f"the kit's DRC runner is missing: {runner}")

    # Read the layout and find the pad ring cells
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        return fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        return fail(f"{args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    pads = []
    chosen = re.compile(args.cells) if args.cells else None
    bond_pads = []
    for inst in top.each_inst():
        if inst.cell.name == BOND_PAD:
            bond_pads.append(inst.dbbox())
        if PAD_RING_CELLS.match(inst.cell.name) and (chosen is None or chosen.match(inst.cell.name)):
            if inst.size() != 1:
                return fail(f"an array of {inst.cell.name} in {args.gds}, which this check does not expect")
            pads.append((inst.cell.name, inst.dbbox()))
    if not pads:
        return fail(f"no pad ring cells in {args.gds}")
    kinds = defaultdict(int)
    for name, _ in pads:
        kinds[re.sub(r"[0-9]+$", "", name) if name.startswith("sg13g2_Filler") else name] += 1
    print(f"check_pad_drc: {args.gds}, top cell {top.name}, read in {time.time() - started:.0f} s")
    print(f"check_pad_drc: {len(pads)} pad ring cells: " + ", ".join(f"{count} {name}" for name, count in sorted(kinds.items())))

    # Cut the windows out, the cells' own layout and the top's shapes together
    os.makedirs(args.work, exist_ok=True)
    windows = [box.enlarged(args.margin, args.margin) for _, box in pads]
    clips = layout.multi_clip(top.cell_index(), [window.to_itype(layout.dbu) for window in windows])
    window_cell = layout.create_cell(WINDOW_CELL)
    for clip in clips:
        window_cell.insert(db.CellInstArray(clip, db.Trans()))
    options = db.SaveLayoutOptions()
    options.add_cell(window_cell.cell_index())
    windows_gds = os.path.join(args.work, "pad_windows.gds")
    layout.write(windows_gds, options)
    print(f"check_pad_drc: {len(windows)} windows of {args.margin:g} um margin written to {windows_gds}")

    # The kit's runner with its main deck, no density
    run_dir = os.path.join(args.work, "drc")
    extra_dir = os.path.join(args.work, "extra")
    for folder in (run_dir, extra_dir):
        if os.path.isdir(folder):
            for name in os.listdir(folder):
                os.remove(os.path.join(folder, name))
        os.makedirs(folder, exist_ok=True)
    command = [sys.executable, runner, f"--path={windows_gds}", f"--topcell={WINDOW_CELL}", f"--run_dir={run_dir}",
               "--no_density", "--disable_extra_rules", f"--mp={args.parts}"]
    if args.back_end:
        command += ["--no_feol", "--no_offgrid", "--no_angle"]
    print("check_pad_drc: " + " ".join(command))
    started = time.time()
    log_path = os.path.join(args.work, "run_drc.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return fail(f"the kit's DRC runner took over {args.timeout} s, see {log_path}")
    print(f"check_pad_drc: the kit's DRC runner exited with {result.returncode} after {time.time() - started:.0f} s")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if "Total DRC Run time" not in text:
        return fail(f"the kit's DRC runner did not finish, see {log_path}")
    if result.returncode not in (0, 1):
        return fail(f"the kit's DRC runner exited with {result.returncode}, see {log_path}")

    # Every part of the deck must have run to its end: the runner leaves out
    # a part that fails, with only a line in its log. It merges the parts'
    # reports into one.
    if "generated an exception" in text:
        return fail(f"a part of the deck failed in the kit's DRC runner, see {log_path}")
    parts = sorted(name for name in os.listdir(run_dir) if name.endswith(".log") and not name.startswith("drc_run_"))
    if not parts:
        return fail(f"the kit's DRC runner left no part's log in {run_dir}")
    unfinished = []
    for name in parts:
        with open(os.path.join(run_dir, name), errors="replace") as part:
            lines = part.read().splitlines()
        if not lines or not re.search(r"KLayout DRC run for .* completed in", lines[-1]):
            unfinished.append(name)
    if unfinished:
        return fail(f"parts of the deck did not run to their end: {', '.join(unfinished)}")
    reports = [os.path.join(run_dir, name) for name in sorted(os.listdir(run_dir)) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        return fail(f"expected one merged report in {run_dir}, found {len(reports)}")
    print(f"check_pad_drc: {len(parts)} parts of the main deck ran to their end")

    # The kit's extra rules, run by KLayout as the runner runs them but at
    # the given thread count: at the runner's 15 threads the deck once ended
    # on a segmentation fault on these windows
    if not args.back_end:
        deck = os.path.join(os.path.dirname(runner), "rule_decks", "sg13g2_maximal.drc")
        extra_report = os.path.join(extra_dir, "sg13g2_maximal.lyrdb")
        extra_log = os.path.join(extra_dir, "sg13g2_maximal.log")
        command = ["klayout", "-b", "-r", deck, "-rd", f"threads={args.parts}", "-rd", "run_mode=deep",
                   "-rd", f"topcell={WINDOW_CELL}", "-rd", f"input={windows_gds}", "-rd", f"report={extra_report}",
                   "-rd", f"log={extra_log}"]
        print("check_pad_drc: " + " ".join(command))
        started = time.time()
        with open(os.path.join(extra_dir, "klayout.log"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                return fail(f"the kit's extra rules took over {args.timeout} s, see {extra_dir}")
        print(f"check_pad_drc: the kit's extra rules exited with {result.returncode} after {time.time() - started:.0f} s")
        if result.returncode != 0:
            return fail(f"the kit's extra rules exited with {result.returncode}, see {extra_dir}")
        with open(extra_log, errors="replace") as log:
            lines = log.read().splitlines()
        if not lines or "completed in" not in lines[-1] or not os.path.isfile(extra_report):
            return fail(f"the kit's extra rules did not run to their end, see {extra_log}")
        reports.append(extra_report)

    # Markers, each held against the pad ring cells
    pad_region = db.Region()
    for _, box in pads:
        pad_region.insert(box.to_itype(layout.dbu))
    bond_region = db.Region()
    for box in bond_pads:
        bond_region.insert(box.enlarged(BOND_PAD_REACH, BOND_PAD_REACH).to_itype(layout.dbu))
    counted = defaultdict(list)
    margin_only = defaultdict(int)
    kit_pairs = defaultdict(int)
    for report in reports:
        database = rdb.ReportDatabase("")
        try:
            database.load(report)
        except Exception as error:
            return fail(f"cannot read {report}: {error}")
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            boxes = item_boxes(database, item)
            if not boxes:
                return fail(f"a marker of {rule} in {report} has no shape that this check reads")
            boxes = top_boxes(database, item.cell_id(), boxes)
            if boxes is None:
                name = database.cell_by_id(item.cell_id()).name()
                return fail(f"a marker of {rule} in {report} lies in cell {name}, which the report does not place")
            touches = any(not pad_region.interacting(db.Region(box.to_itype(layout.dbu))).is_empty() for box in boxes)
            if not touches:
                margin_only[rule] += 1
            elif rule.split("_")[0] in KIT_PAIRS and any(
                    not bond_region.interacting(db.Region(box.to_itype(layout.dbu))).is_empty() for box in boxes):
                kit_pairs[rule] += 1
            else:
                counted[rule].append(boxes[0].center())

    report_path = os.path.join(args.work, "pad_drc.rpt")
    with open(report_path, "w") as report:
        report.write(f"# The kit's DRC decks on {len(windows)} windows around the pad ring cells of {args.gds}\n")
        for rule in sorted(counted):
            report.write(f"FAIL {rule} {len(counted[rule])} markers\n")
            for point in counted[rule]:
                report.write(f"  ({point.x:.3f}, {point.y:.3f})\n")
        for rule in sorted(kit_pairs):
            report.write(f"LEFT OUT {rule} {kit_pairs[rule]} markers: {KIT_PAIRS[rule.split('_')[0]]}\n")
        for rule in sorted(margin_only):
            report.write(f"MARGIN {rule} {margin_only[rule]} markers clear of every pad ring cell\n")
    for rule in sorted(kit_pairs):
        print(f"check_pad_drc: left out {rule}: {kit_pairs[rule]} markers, {KIT_PAIRS[rule.split('_')[0]]}")
    for rule in sorted(margin_only):
        print(f"check_pad_drc: not counted {rule}: {margin_only[rule]} markers in the margins only")
    for rule in sorted(counted):
        points = counted[rule]
        shown = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in points[:3])
        print(f"check_pad_drc: FAIL {rule} {len(points)} markers at the pad ring cells, first at {shown} um")
    print(f"check_pad_drc: report in {report_path}")
    if counted:
        print(f"check_pad_drc: 0 passed, 1 failed ({len(counted)} rules broken at the pad ring cells)")
        return 1
    print("check_pad_drc: no marker of the kit's decks at the pad ring cells")
    print("check_pad_drc: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
