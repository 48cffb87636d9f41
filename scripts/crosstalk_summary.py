#!/usr/bin/env python3
"""Crosstalk summary of the final layout"""

import argparse
import re
import sys

ENDPOINT_LINE = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def read_endpoints(path):
    """Slack of every endpoint in a report of 'report_checks -format end'"""
    slacks = {}
    group = None
    unread = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            stripped = line.strip()
            if not stripped or stripped.startswith("---") or stripped.startswith("Required") \
                    or stripped.startswith("Endpoint") or stripped == "No paths found.":
                continue
            header = re.match(r"^(\S+) group (.+)$", stripped)
            if header:
                group = header.group(2)
                continue
            match = ENDPOINT_LINE.match(stripped)
            if match and group is not None:
                key = (group, match.group(1))
                slacks[key] = min(slacks.get(key, float("inf")), float(match.group(4)))
            else:
                unread.append(f"{path}:{number}: {stripped}")
    return slacks, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the crosstalk reports")
    parser.add_argument("--scenes", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--output", required=True, help="summary report")
    parser.add_argument("--listed", type=int, default=20, help="endpoints listed per scene and check")
    args = parser.parse_args()

    lines = []
    failures = 0
    problems = 0
    lines.append(f"{'scene':<12} {'check':<6} {'endpoints':>9} {'quiet_ns':>9} {'coupled_ns':>10} "
                 f"{'worst_change_ns':>15} {'below_zero':>10}")
    details = []
    for scene in args.scenes:
        for check in ("setup", "hold"):
            try:
                quiet, quiet_unread = read_endpoints(f"{args.folder}/{scene}_quiet_{check}.rpt")
                coupled, coupled_unread = read_endpoints(f"{args.folder}/{scene}_coupled_{check}.rpt")
            except OSError as error:
                print(f"crosstalk: {scene} {check}: {error}")
                problems += 1
                continue
            unread = quiet_unread + coupled_unread
            if unread:
                for line in unread[:5]:
                    print(f"crosstalk: unread line {line}")
                problems += 1
                continue
            if not quiet or set(quiet) != set(coupled):
                print(f"crosstalk: {scene} {check}: the two readings list different endpoints "
                      f"({len(quiet)} and {len(coupled)})")
                problems += 1
                continue
            changes = {key: quiet[key] - coupled[key] for key in quiet}
            worst_key = max(changes, key=changes.get)
            below = sorted((key for key in coupled if coupled[key] < 0), key=coupled.get)
            failures += len(below)
            lines.append(f"{scene:<12} {check:<6} {len(quiet):>9} {min(quiet.values()):>9.4f} "
                         f"{min(coupled.values()):>10.4f} {changes[worst_key]:>15.4f} {len(below):>10}")
            details.append(f"{scene} {check}: largest change {changes[worst_key]:.4f} ns at "
                           f"{worst_key[1]} ({worst_key[0]})")
            for key in below[:args.listed]:
                details.append(f"  below zero: {key[1]} ({key[0]}) quiet {quiet[key]:.4f} coupled "
                               f"{coupled[key]:.4f} ns")
            if len(below) > args.listed:
                details.append(f"  and {len(below) - args.listed} more endpoints below zero")

    with open(args.output, "w") as summary:
        summary.write("\n".join(lines + [""] + details) + "\n")
    print("\n".join(lines + [""] + details))
    if problems:
        print(f"crosstalk: FAILED, {problems} reports missing or unread")
        return 1
    if failures:
        print(f"crosstalk: FAILED, {failures} endpoints below zero with coupling")
        return 1
    print("crosstalk: passed, no endpoint below zero with coupling")
    return 0


if __name__ == "__main__":
    sys.exit(main())
