#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys
import time

import klayout.db as db

DRAWING = (134, 0)
FILL = (134, 22)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="Check the spacing beside wide TopMetal2 lines in a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--report", help="file that lists every violation")
    parser.add_argument("--no-fill", action="store_true", help="leave the fill shapes (134/22) out of the neighbours")
    parser.add_argument("--show", type=int, default=100, help="violations printed to the terminal")
    args = parser.parse_args()

    passed = 0
    failed = 0

    # Read the layout
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"check_topmetal2: cannot read {args.gds}: {error}")
        print("check_topmetal2: 0 passed, 1 failed")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_topmetal2: {args.gds} has {len(tops)} top cells, expected one")
        print("check_topmetal2: 0 passed, 1 failed")
        return 1
    top = tops[0]
    dbu = layout.dbu
    print(f"check_topmetal2: {args.gds}, top cell {top.name}, read in {time.time() - started:.0f} s")

    # Collect TopMetal2
    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    drawing = shapes(*DRAWING).merged()
    fill = db.Region() if args.no_fill else shapes(*FILL).merged()
    metal = (drawing + fill).merged()
    print(f"check_topmetal2: {drawing.count()} drawn and {fill.count()} fill polygons on TopMetal2")
    if drawing.is_empty():
        print("check_topmetal2: no TopMetal2 in the layout")
        print(f"check_topmetal2: {passed} passed, {failed + 1} failed")
        return 1
    passed += 1

    # Find the parts of lines wider than 5 um
    # Shrinking by half the width removes exactly 5 um lines, which the rule
    # leaves free.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = drawing.sized(-half).sized(half)
    print(f"check_topmetal2: {wide.count()} wide line parts")

    # Check the space beside them over runs of more than 50 um
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Shielding is off, because the wide part of a line lies on its own edge
    # and would otherwise hide the line beside it. Each place then shows up
    # from both sides, so pairs are kept once per box.
    pairs = metal.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        length = min(pair.first.length(), pair.second.length()) * dbu
        places.setdefault((box.left, box.bottom, box.right, box.top), (pair.distance() * dbu, length))
    violations = [(distance, length, left * dbu, bottom * dbu, right * dbu, top_y * dbu)
                  for (left, bottom, right, top_y), (distance, length) in places.items()]
    violations.sort(key=lambda item: (item[3], item[2]))

    # Report each place
    lines = [f"TM2.bR space {distance:.3f} um over {length:.1f} um at ({left:.2f}, {bottom:.2f}) ({right:.2f}, {top_y:.2f})"
             for distance, length, left, bottom, right, top_y in violations]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:args.show]:
        print(f"check_topmetal2: {line}")
    if len(lines) > args.show:
        print(f"check_topmetal2: ... {len(lines) - args.show} more in {args.report or 'no report file'}")
    if violations:
        failed += 1
        print(f"check_topmetal2: FAIL: {len(violations)} places where a TopMetal2 line wider than {WIDE_UM} um "
              f"runs over {RUN_UM} um within {SPACE_UM} um of another")
    else:
        passed += 1
        print(f"check_topmetal2: pass: every wide TopMetal2 line keeps {SPACE_UM} um over runs above {RUN_UM} um")

    print(f"check_topmetal2: {passed} passed, {failed} failed ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
