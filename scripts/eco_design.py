#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="write design.json for a patched copy of the RTL and bench")
    parser.add_argument("--source", required=True, help="design.json of the release")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the copy
    design["files"] = [os.path.join(args.prefix, path) for path in design["files"]]
    design["inc"] = [os.path.join(args.prefix, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(args.prefix, path) for path in bench["files"]]
    bench["inc"] = [os.path.join(args.prefix, path) for path in bench["inc"]]
    bench["data"] = [os.path.join(args.prefix, path) for path in bench["data"]]

    # Keep every file that the copy names
    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"eco_design: missing in the copy: {' '.join(missing)}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.output}, {len(design['files'])} RTL files, "
          f"{len(bench['files'])} bench files, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
