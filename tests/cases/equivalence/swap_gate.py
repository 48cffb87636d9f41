#!/usr/bin/env python3
"""Netlist with one gate swapped, for the equivalence check's bad case"""

# The first OR gate of the transmit output stage becomes an AND gate with the
# same pins, so the netlist differs from the RTL in one cell. The gate lies a
# few cycles from the tx_data pins after reset, where a difference can be
# shown by a trace, and not only by the lack of a proof.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", default="u_core/u_tx_link/u_output/")
    parser.add_argument("--master", default="sg13g2_or2_1")
    parser.add_argument("--replacement", default="sg13g2_and2_1")
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    with open(args.netlist) as netlist:
        text = netlist.read()
    pattern = re.compile(rf"^(\s*){args.master}(\s+\\?{re.escape(args.unit)}\S*)", re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no {args.master} under {args.unit} in {args.netlist}")
    text = text[:match.start()] + match.group(1) + args.replacement + match.group(2) + text[match.end():]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{match.group(2).strip()}: {args.master} swapped for {args.replacement}, written to {args.output}")


if __name__ == "__main__":
    main()
