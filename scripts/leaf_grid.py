#!/usr/bin/env python3
"""Leaf grid of release 2.3's planned ref_clk leaves.

Reads the list of the ref_clk pad's loads that
flow/fcsa_chip_compact_tree/sink_list.tcl writes from a placed database, and
cuts the core's width into strips: first into the distribution's equal spans
(one a tap), then each span into strips of about --target register clock pins
by their places, at most eight a span, since a tap may drive eight region
drivers. Registers behind a clock gate count at their own places. (Counted at
their gate's centroid, where the plan puts the gate, the exchange
scoreboard's eight row gates, whose centroids lie within 5 um of one another,
would each take a strip under 2 um wide, a grid that another netlist would
not keep.) The bank
stages' registers and gates, which hang on the bank taps, and the test
muxes are left out. With --settings, the edges are compared with those of the
settings file, and a difference fails.
"""

import argparse
import re
import sys

BANK = re.compile(r"u_core/u_bank_arbiter/g_bank\[(\d+)\]\.u_stage/")


def read_list(path):
    core = None
    sinks = []
    gated = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core" and len(fields) == 5:
                core = [float(value) for value in fields[1:]]
            elif fields[0] == "sink" and len(fields) == 6:
                sinks.append((fields[1], fields[2], float(fields[4]), float(fields[5])))
            elif fields[0] == "gated" and len(fields) == 6:
                gated.setdefault(fields[1], []).append(float(fields[4]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if core is None or not sinks:
        raise ValueError(f"{path}: no core line or no sinks")
    return core, sinks, gated


def cut(core, sinks, gated, spans, target):
    places = []
    for name, master, x, _ in sinks:
        if BANK.match(name) or "mux2" in master:
            continue
        if "gcp" in master:
            places += gated.get(name, [])
        else:
            places.append(x)
    places.sort()
    x0, x1 = core[0], core[2]
    width = (x1 - x0) / spans
    edges = [x0]
    rows = []
    for span in range(spans):
        low = x0 + span * width
        high = x0 + (span + 1) * width
        inside = [x for x in places if low <= x < high or (span == spans - 1 and x == high)]
        count = max(1, min(8, round(len(inside) / target)))
        for part in range(1, count):
            edges.append(round(inside[part * len(inside) // count], 2))
        edges.append(round(high, 2))
        rows.append((span, low, high, len(inside), count))
    return edges, rows, len(places)


def settings_edges(path):
    text = open(path).read()
    match = re.search(r"set leaf_region_edges \{([^}]*)\}", text)
    if not match:
        raise ValueError(f"{path}: no leaf_region_edges")
    return [float(value) for value in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="list written by sink_list.tcl")
    parser.add_argument("--spans", type=int, default=8)
    parser.add_argument("--target", type=float, default=200.0)
    parser.add_argument("--settings", help="clock settings whose leaf_region_edges must equal the result")
    args = parser.parse_args()
    try:
        core, sinks, gated = read_list(args.sinks)
    except (OSError, ValueError) as error:
        print(f"leaf grid: FAIL {error}")
        return 1
    edges, rows, total = cut(core, sinks, gated, args.spans, args.target)
    for span, low, high, count, parts in rows:
        print(f"leaf grid: span {span} {low:.2f} to {high:.2f} um: {count} register clock pins, {parts} strips")
    print(f"leaf grid: {total} register clock pins, {len(edges) - 1} strips")
    print("leaf grid: edges " + " ".join(f"{edge:.2f}" for edge in edges))
    if args.settings:
        try:
            fixed = settings_edges(args.settings)
        except (OSError, ValueError) as error:
            print(f"leaf grid: FAIL {error}")
            return 1
        if len(fixed) != len(edges) or any(abs(a - b) > 0.005 for a, b in zip(fixed, edges)):
            print(f"leaf grid: FAIL the edges differ from {args.settings}")
            return 1
        print(f"leaf grid: the edges equal those of {args.settings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
