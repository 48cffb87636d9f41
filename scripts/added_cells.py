#!/usr/bin/env python3
"""Summary of the cells that the layout adds, and of the hold cells by mode."""

import argparse
import collections
import hashlib
import json
import os
import sys

SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]

CAUSES = [
    "SRAM inputs",
    "pads",
    "test taps in shift mode",
    "scan order across clock-gate branches",
    "divided clock",
    "across clock branches",
    "data across clock-gate branches",
    "within one branch",
]


def fail(text):
    print(f"added_cells: FAIL: {text}")
    sys.exit(1)


def read_table(path):
    rows = []
    header = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def def_components(path):
    names = set()
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def group_of(kind):
    if kind.startswith("physical"):
        return "physical only"
    if kind.startswith("synthesized"):
        return "synthesized" if kind == "synthesized" else "synthesized, changed"
    return "added"


def stage_label(path):
    folder = os.path.dirname(os.path.abspath(path))
    return f"{os.path.basename(os.path.dirname(folder))}/{os.path.basename(folder)}"


def read_power(power_file, report_file, def_file):
    """Power by instance, in watts, when sign-off timed this very layout."""
    if not power_file or not os.path.exists(power_file):
        return None, "no per-instance power report"
    if not report_file or not os.path.exists(report_file):
        return None, "no sign-off report beside the power report"
    with open(report_file) as channel:
        report = json.load(channel)
    with open(def_file, "rb") as channel:
        digest = hashlib.sha256(channel.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        return None, f"{report_file} was not run on {def_file}"
    power = {}
    for row in read_table(power_file):
        power[row["instance"].replace("\\", "")] = float(row["total_w"])
    total = report.get("figures", {}).get("power_mw")
    return power, f"{report_file}: {total:.2f} mW on the workload" if total else report_file


def kinds_table(cells, stages, power, lines):
    order = ["added", "synthesized, changed", "physical only"]
    totals = collections.OrderedDict()
    for cell in cells:
        group = group_of(cell["kind"])
        if group == "synthesized":
            continue
        entry = totals.setdefault((order.index(group), group, cell["kind"]),
                                  {"count": 0, "area": 0.0, "power": 0.0, "stages": collections.Counter()})
        entry["count"] += 1
        entry["area"] += float(cell["area_um2"])
        if power is not None:
            entry["power"] += power.get(cell["cell"], 0.0)
        if stages:
            entry["stages"][cell.get("stage", "")] += 1
    header = f"{'group':<22} {'kind':<40} {'count':>7} {'area_um2':>11}"
    if power is not None:
        header += f" {'power_mw':>9}"
    if stages:
        header += "  stages that added them"
    lines.append(header)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for key in sorted(totals):
        _, group, kind = key
        entry = totals[key]
        line = f"{group:<22} {kind:<40} {entry['count']:>7} {entry['area']:>11.1f}"
        if power is not None:
            line += f" {entry['power'] * 1e3:>9.3f}"
        if stages:
            line += "  " + ", ".join(f"{stage} {count}" for stage, count in
                                     sorted(entry["stages"].items(), key=lambda item: -item[1]))
        lines.append(line)
        sums[group][0] += entry["count"]
        sums[group][1] += entry["area"]
        sums[group][2] += entry["power"]
    for group in order:
        if group in sums:
            count, area, watts = sums[group]
            line = f"{'total':<22} {group:<40} {count:>7} {area:>11.1f}"
            if power is not None:
                line += f" {watts * 1e3:>9.3f}"
            lines.append(line)


def cause_of(row, mode):
    launch_tree = row["launch_branch"]
    capture_tree = row["capture_branch"]
    if row["end_kind"] == "SRAM input":
        return "SRAM inputs"
    if row["start_kind"] == "input pad" or row["end_kind"] == "output port" \
            or "rx capture" in launch_tree or "rx capture" in capture_tree:
        return "pads"
    if mode == "shift" and launch_tree != capture_tree:
        return "test taps in shift mode"
    if row["launch_clock"] != row["capture_clock"] or "divided clock" in capture_tree:
        return "divided clock"
    if row["end_kind"] == "scan input (SI)" and row["launch_gate"] != row["capture_gate"]:
        return "scan order across clock-gate branches"
    if launch_tree != capture_tree:
        return "across clock branches"
    if row["launch_gate"] != row["capture_gate"]:
        return "data across clock-gate branches"
    return "within one branch"


def group_name(clock, branch, gate):
    if branch in ("-", ""):
        text = clock
    elif branch.startswith(clock):
        text = branch
    else:
        text = f"{clock} from {branch}"
    return text + (", gated" if gate not in ("-", "") else "")


def hold_analysis(cells, hold_dir, margin, lines):
    holds = [cell["cell"] for cell in cells if cell["kind"].startswith("hold cell")]
    timing = {}
    for scene in SCENES:
        path = os.path.join(hold_dir, f"hold_{scene}.tsv")
        if not os.path.exists(path):
            fail(f"no hold timing of scene {scene} ({path})")
        rows = {row["cell"]: row for row in read_table(path)}
        missing = [cell for cell in holds if cell not in rows]
        if missing:
            fail(f"{len(missing)} hold cells not timed in {scene}, first {missing[0]}")
        timing[scene] = rows

    # Sum the hold cells on each worst path
    # Repair often puts several cells in a row, and each one alone can look
    # spare while the row as a whole is needed.
    chain_delay = {}
    for scene in SCENES:
        sums = collections.defaultdict(float)
        for row in timing[scene].values():
            if row.get("slack", "none") not in ("none", ""):
                sums[(row["startpoint"], row["endpoint"])] += float(row["delay"])
        chain_delay[scene] = sums

    decisions = []
    for cell in holds:
        needs = {}
        alone = {}
        for scene in SCENES:
            row = timing[scene][cell]
            if row.get("slack", "none") in ("none", ""):
                continue
            alone[scene] = float(row["slack"]) - float(row["delay"])
            needs[scene] = float(row["slack"]) - chain_delay[scene][(row["startpoint"], row["endpoint"])]
        if not needs:
            decisions.append({"cell": cell, "modes": "untimed", "scene": None, "need": None,
                              "within_margin": False, "row": None})
            continue
        scene = min(needs, key=needs.get)
        below = sorted({name.split("_")[0] for name, need in needs.items() if need < 0.0})
        margin_only = not below and any(need < margin for need in needs.values())
        decisions.append({
            "cell": cell,
            "alone": any(need < 0.0 for need in alone.values()),
            "modes": " and ".join(below) if below else ("margin only" if margin_only else "none"),
            "corners": sorted({name.split("_")[1] for name, need in needs.items() if need < 0.0}),
            "scene": scene, "need": needs[scene], "row": timing[scene][cell],
        })

    # Count by mode and corner
    lines.append("")
    lines.append(f"Hold cells: {len(holds)}. A cell is needed in a scene where the worst hold slack through "
                 f"it, less the delay of the hold cells on that path, is below 0 ns ('alone': less its own "
                 f"delay only); 'margin only' cells keep the routed ECO's hold margin of {margin:.2f} ns.")
    counter = collections.Counter()
    for decision in decisions:
        corners = "+".join(decision.get("corners", [])) or "-"
        counter[(decision["modes"], corners, "cells")] += 1
        counter[(decision["modes"], corners, "alone")] += decision.get("alone", False)
    lines.append(f"{'mode':<16} {'corners':<10} {'cells':>6} {'alone':>6}")
    for modes, corners in sorted({(key[0], key[1]) for key in counter}):
        lines.append(f"{modes:<16} {corners:<10} {counter[(modes, corners, 'cells')]:>6} "
                     f"{counter[(modes, corners, 'alone')]:>6}")

    # Group by launch and capture
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    causes = collections.defaultdict(list)
    for decision in decisions:
        row = decision["row"]
        if row is None:
            continue
        mode = decision["scene"].split("_")[0]
        key = (decision["modes"],
               group_name(row["launch_clock"], row["launch_branch"], row["launch_gate"]),
               group_name(row["capture_clock"], row["capture_branch"], row["capture_gate"]),
               row["end_kind"])
        groups[key][0] += 1
        groups[key][1] += float(row["delay"])
        groups[key][2] += decision["alone"]
        decision["cause"] = cause_of(row, mode)
        causes[decision["cause"]].append(decision)
    lines.append("")
    lines.append("Hold cells by mode, launch and capture (delay of each cell in the scene that needs it most)")
    lines.append(f"{'mode':<14} {'launch group':<52} {'capture group':<46} {'endpoint':<30} {'cells':>6} "
                 f"{'alone':>6} {'delay_ns':>9}")
    for key, (count, delay, alone) in sorted(groups.items(), key=lambda item: (item[0][0], -item[1][0])):
        modes, launch, capture, end_kind = key
        lines.append(f"{modes:<14} {launch:<52} {capture:<46} {end_kind:<30} {count:>6} {alone:>6} {delay:>9.2f}")

    lines.append("")
    lines.append("Causes")
    lines.append(f"{'cause':<40} {'cells':>6} {'needed':>7} {'margin':>7} {'alone':>6} {'delay_ns':>9}")
    for cause in CAUSES:
        members = causes.get(cause, [])
        if not members:
            continue
        needed = sum(1 for member in members if member["modes"] not in ("none", "margin only"))
        margin_only = sum(1 for member in members if member["modes"] == "margin only")
        alone = sum(1 for member in members if member["alone"])
        delay = sum(float(member["row"]["delay"]) for member in members)
        lines.append(f"{cause:<40} {len(members):>6} {needed:>7} {margin_only:>7} {alone:>6} {delay:>9.2f}")
    for cause in CAUSES:
        members = sorted(causes.get(cause, []), key=lambda member: member["need"])
        if not members:
            continue
        lines.append("")
        lines.append(f"Evidence, {cause}")
        seen = set()
        for member in members:
            row = member["row"]
            pair = (row["startpoint"], row["endpoint"])
            if pair in seen:
                continue
            seen.add(pair)
            lines.append(f"  {member['cell']} in {member['scene']}: slack {float(row['slack']):.3f} ns, "
                         f"own delay {float(row['delay']):.3f} ns, slack without the path's hold cells "
                         f"{member['need']:.3f} ns, needed by {member['modes']}")
            lines.append(f"    from {row['startpoint']} ({row['start_kind']}, {row['launch_clock']} "
                         f"{row['launch_branch']}, gate {row['launch_gate']}, clock at {row['launch_arrival']} ns)")
            lines.append(f"    to   {row['endpoint']} ({row['end_kind']}, {row['capture_clock']} "
                         f"{row['capture_branch']}, gate {row['capture_gate']}, clock at {row['capture_arrival']} ns)")
            if len(seen) == 3:
                break
    return decisions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of cells.tsv and hold_SCENE.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--stage", action="append", default=[], help="stage DEF, in the order of the flow")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the routed repair, ns")
    parser.add_argument("--power", help="per-instance power of sign-off's workload run")
    parser.add_argument("--power-report", help="sign-off report of that run")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_table(os.path.join(arguments.folder, "cells.tsv"))
    unclassified = [cell for cell in cells if cell["kind"] == "unclassified"]
    if unclassified:
        fail(f"{len(unclassified)} cells unclassified, first {unclassified[0]['cell']}")
    print(f"added_cells: {len(cells)} cells read")

    stages = []
    for path in arguments.stage:
        if not os.path.exists(path):
            fail(f"no stage DEF {path}")
        print(f"added_cells: reading stage {stage_label(path)}")
        stages.append((stage_label(path), def_components(path)))
    if stages:
        for cell in cells:
            if group_of(cell["kind"]) == "synthesized":
                continue
            cell["stage"] = next((label for label, names in stages if cell["cell"] in names), "final")

    power, power_note = read_power(arguments.power, arguments.power_report, arguments.def_file)
    print(f"added_cells: power {'from ' + power_note if power is not None else 'skipped, ' + power_note}")

    lines = [f"Cells of {arguments.def_file} by kind, from scripts/added_cells.tcl and scripts/added_cells.py",
             f"Power: {power_note}" if power is not None else f"Power: not given ({power_note})", ""]
    kinds_table(cells, stages, power, lines)
    decisions = hold_analysis(cells, arguments.folder, arguments.margin, lines)

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.folder, "hold_decisions.tsv"), "w") as channel:
        channel.write("# written by scripts/added_cells.py\n")
        channel.write("cell\tmodes\tscene\tneed_ns\tcause\tstartpoint\tendpoint\n")
        for decision in decisions:
            row = decision["row"] or {}
            need = "" if decision["need"] is None else f"{decision['need']:.4f}"
            channel.write(f"{decision['cell']}\t{decision['modes']}\t{decision['scene']}\t{need}\t"
                          f"{decision.get('cause', '')}\t{row.get('startpoint', '')}\t{row.get('endpoint', '')}\n")
    print("\n".join(lines))
    print(f"added_cells: report written to {arguments.output}")


if __name__ == "__main__":
    main()
