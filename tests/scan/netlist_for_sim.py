#!/usr/bin/env python3
"""Simulation copy of a layout netlist"""

# Fill, decap, antenna, corner and bond pad cells carry no logic, and the bond
# pads and I/O fillers have no Liberty function to model them from, so their
# instances are left out of the copy. Every other line is kept as it is.

import argparse
import re
import sys

NO_LOGIC = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|sg13g2_Filler\d+|"
                      r"sg13g2_Corner|bondpad_\w+)\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    print(f"netlist: reading {args.netlist}")
    kept = []
    dropped = 0
    skipping = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if not skipping and NO_LOGIC.match(line):
                skipping = True
                dropped += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            kept.append(line)
    if skipping:
        sys.exit(f"netlist: {args.netlist} ends inside an instance")
    if not any(line.startswith("module fcsa_chip") for line in kept):
        sys.exit(f"netlist: no module fcsa_chip in {args.netlist}")

    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"netlist: {dropped} instances without logic left out, written to {args.output}")


if __name__ == "__main__":
    main()
