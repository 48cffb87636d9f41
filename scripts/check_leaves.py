#!/usr/bin/env python3
"""Goals of release 2.3's planned ref_clk leaves.

Reads the summary lines of the leaf report (flow/fcsa_chip_compact_tree/
leaf_report.tcl), one file a mode and corner, MODE_CORNER.rpt, and judges the
goals that the specification's section on release 2.3's clock plan sets at
the slow corner. Latencies are from the ref_clk pad cell's pad pin.

  ref_clk_spread          at most 0.55 ns, both modes
  insertion_but_transmit  at most 3.0 ns, both modes (every ref_clk sink but
                          the transmit port registers)
  divider_from_register_mean
                          at most 1.0 ns either way, shift mode: the
                          divider's distance from the mean of the clock's
                          register clock pins, the figure that the sign-off
                          command's clocks check gives for the divider
  port_registers_latest   at most 3.5 ns, functional mode (the tx_clk_div
                          sinks)

The fast corner's figures are printed, not judged, but its reports must be
there and readable. With --compare, each slow-corner spread must also lie
within --within ns of the other folder's. A missing file, line or figure
fails.
"""

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FIGURES = ("ref_clk_pins", "ref_clk_earliest", "ref_clk_latest", "ref_clk_spread", "insertion_but_transmit",
           "regions", "gates", "divider", "port_registers_mean", "port_registers_latest",
           "divider_from_port_mean", "register_mean", "divider_from_register_mean")
GOALS = [
    ("func", "ref_clk_spread", 0.55, False),
    ("shift", "ref_clk_spread", 0.55, False),
    ("func", "insertion_but_transmit", 3.0, False),
    ("shift", "insertion_but_transmit", 3.0, False),
    ("shift", "divider_from_register_mean", 1.0, True),
    ("func", "port_registers_latest", 3.5, False),
]


def read_summary(path, mode, corner):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.startswith("summary:"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] != mode or fields[2] != corner:
            raise ValueError(f"{path}: cannot read '{line}'")
        try:
            figures[fields[3]] = float(fields[4])
        except ValueError:
            raise ValueError(f"{path}: cannot read '{line}'")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no summary line for {', '.join(missing)}")
    return figures


def read_folder(folder):
    reports = {}
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.rpt"
            try:
                reports[(mode, corner)] = read_summary(path, mode, corner)
            except (OSError, ValueError) as error:
                errors.append(str(error))
    return reports, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the leaf report's folder, with MODE_CORNER.rpt files")
    parser.add_argument("--compare", help="another leaf report's folder, whose slow-corner spreads must agree")
    parser.add_argument("--within", type=float, default=0.1, help="ns by which the spreads may differ")
    args = parser.parse_args()

    passed = 0
    failed = 0
    reports, errors = read_folder(pathlib.Path(args.folder))
    for error in errors:
        print(f"  FAIL cannot read: {error}")
        failed += 1
    for (mode, corner), figures in sorted(reports.items()):
        print(f"leaves: {mode} {corner}: spread {figures['ref_clk_spread']:.3f} ns "
              f"({figures['ref_clk_earliest']:.3f} to {figures['ref_clk_latest']:.3f} ns over "
              f"{figures['ref_clk_pins']:.0f} pins), insertion {figures['insertion_but_transmit']:.3f} ns, "
              f"divider {figures['divider']:.3f} ns, {figures['divider_from_register_mean']:.3f} ns before the "
              f"registers' mean and {figures['divider_from_port_mean']:.3f} ns before the transmit registers' "
              f"mean, transmit registers up to {figures['port_registers_latest']:.3f} ns")
    for mode, figure, limit, either_way in GOALS:
        figures = reports.get((mode, "slow"))
        if figures is None:
            print(f"  FAIL {mode} slow {figure}: no report")
            failed += 1
            continue
        value = figures[figure]
        judged = abs(value) if either_way else value
        if judged > limit:
            print(f"  FAIL {mode} slow {figure} {value:.3f} over {limit}")
            failed += 1
        else:
            print(f"  pass {mode} slow {figure} {value:.3f}, at most {limit}")
            passed += 1

    if args.compare:
        others, other_errors = read_folder(pathlib.Path(args.compare))
        for error in other_errors:
            print(f"  FAIL cannot read the comparison: {error}")
            failed += 1
        for mode in MODES:
            if (mode, "slow") not in reports or (mode, "slow") not in others:
                print(f"  FAIL {mode} slow ref_clk_spread: no figure to compare")
                failed += 1
                continue
            ours = reports[(mode, "slow")]["ref_clk_spread"]
            theirs = others[(mode, "slow")]["ref_clk_spread"]
            if abs(ours - theirs) > args.within:
                print(f"  FAIL {mode} slow ref_clk_spread {ours:.3f} against {theirs:.3f} in {args.compare}, "
                      f"more than {args.within} apart")
                failed += 1
            else:
                print(f"  pass {mode} slow ref_clk_spread {ours:.3f} against {theirs:.3f} in {args.compare}, "
                      f"within {args.within}")
                passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
