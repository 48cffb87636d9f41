#!/usr/bin/env python3
# Pin list check

import argparse
import csv
import re
import sys

SIDES = ("south", "north", "west", "east")
COLUMNS = ["side", "pad", "signal", "port", "direction", "cell", "bond_x_um", "bond_y_um", "supply_group"]
DOCUMENT_COLUMNS = ["Side", "Pad", "Signal", "Port or net", "Direction", "Cell", "Bond x (um)", "Bond y (um)",
                    "Supply group"]
DIRECTIONS = ("input", "output", "inout", "supply")
PAD_CLASSES = ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER")
BOND_CLASSES = ("COVER", "COVER BUMP")
SWAPPED_ORIENTATIONS = ("W", "E", "FW", "FE")
# Pad ring gives every output pad an I/O pair within its group of at most
# eight output pads
GROUP_OUTPUT_LIMIT = 8
TOLERANCE = 0.0005


class CannotRun(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        sys.stdout.flush()


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def describe(row):
    if row["direction"] == "supply":
        return f"{row['port']} of {row['supply_group']} ({row['cell']})"
    return f"{row['port']} at {row['signal']} ({row['cell']})"


# Pin list

def read_pin_list(path):
    lines = read_text(path).splitlines()
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body:
        raise CannotRun(f"{path} holds no table")
    header = next(csv.reader([body[0][1]]))
    if header != COLUMNS:
        raise CannotRun(f"{path}: the header is '{','.join(header)}', not '{','.join(COLUMNS)}'")
    rows = []
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(COLUMNS):
            raise CannotRun(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["line"] = number
        try:
            row["pad"] = int(row["pad"])
            row["x"] = float(row["bond_x_um"])
            row["y"] = float(row["bond_y_um"])
        except ValueError:
            raise CannotRun(f"{path} line {number}: the pad number or a bond pad coordinate is not a number")
        if row["side"] not in SIDES:
            raise CannotRun(f"{path} line {number}: unknown side '{row['side']}'")
        if row["direction"] not in DIRECTIONS:
            raise CannotRun(f"{path} line {number}: unknown direction '{row['direction']}'")
        if row["signal"] and not re.fullmatch(r"[SNWE][1-9][0-9]*", row["signal"]):
            raise CannotRun(f"{path} line {number}: '{row['signal']}' is no signal position")
        if not row["port"] or not row["cell"] or not row["supply_group"]:
            raise CannotRun(f"{path} line {number}: a port, cell or supply group is missing")
        rows.append(row)
    if not rows:
        raise CannotRun(f"{path} holds no pads")
    return rows


def read_list_document(path):
    """Read the Pads table of the generated document as rows of strings."""
    lines = read_text(path).splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Pads" and re.fullmatch(r"-{4,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CannotRun(f"{path} has no Pads section")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index].strip())]
    if len(rules) < 3:
        raise CannotRun(f"{path}: the Pads table is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        values = [line[begin:end].strip() for begin, end in spans[:-1]]
        values.append(line[spans[-1][0]:].strip())
        return values

    header = cells(lines[rules[0] + 1])
    if header != DOCUMENT_COLUMNS:
        raise CannotRun(f"{path}: the Pads table has the columns {header}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        values = cells(line)
        if not values[0]:
            raise CannotRun(f"{path}: cannot parse the table line '{line.strip()}'")
        rows.append(values)
    return rows


def check_document(checks, rows, document_rows, path):
    faults = []
    table = [[row[column] if column != "pad" else str(row["pad"]) for column in COLUMNS] for row in rows]
    for index in range(max(len(table), len(document_rows))):
        listed = table[index] if index < len(table) else None
        shown = document_rows[index] if index < len(document_rows) else None
        if listed != shown:
            faults.append(f"row {index + 1}: the table has {' '.join(listed) if listed else 'nothing'}, "
                          f"the document {' '.join(shown) if shown else 'nothing'}")
    checks.result("pin list document", faults, f"{len(document_rows)} rows in {path}")


def check_numbering(checks, rows):
    faults = []
    sides_seen = []
    for row in rows:
        if not sides_seen or sides_seen[-1] != row["side"]:
            sides_seen.append(row["side"])
    if sides_seen != [side for side in SIDES if side in sides_seen] or len(set(sides_seen)) != len(sides_seen):
        faults.append(f"the sides come in the order {', '.join(sides_seen)}, not {', '.join(SIDES)}")
    for side in SIDES:
        signal = 0
        for number, row in enumerate([row for row in rows if row["side"] == side], 1):
            where = f"{side} pad {row['pad']} on line {row['line']}"
            if row["pad"] != number:
                faults.append(f"{where}: expected pad {number} here")
            if row["direction"] == "supply":
                if row["signal"]:
                    faults.append(f"{where}: a supply pad has the signal position {row['signal']}")
            else:
                signal += 1
                expected = f"{side[0].upper()}{signal}"
                if row["signal"] != expected:
                    faults.append(f"{where}: signal position {row['signal'] or 'blank'}, expected {expected}")
    checks.result("pad numbering", faults, "pads and signal positions count up along each side")


# Supply groups

def supply_groups(side_rows):
    """Give each signal pad of one side its supply group.

    The I/O pairs cut the side into groups. The outputs of a group go to the
    pair before it, unless there is none or it serves the group before
    already, and otherwise to the pair after it. Inputs go to the nearest core
    pair, a tie to the one with the lower pad number.
    """
    groups = []
    members = []
    before = None
    for row in side_rows:
        if row["direction"] == "supply" and row["supply_group"].startswith("I/O "):
            if members:
                groups.append((before, row["supply_group"], members))
            members = []
            before = row["supply_group"]
        elif row["direction"] in ("output", "inout"):
            members.append(row)
    if members:
        groups.append((before, None, members))
    assigned = {}
    taken = []
    for before, after, members in groups:
        if before and (before not in taken or not after):
            pair = before
        else:
            pair = after
        taken.append(pair)
        for row in members:
            assigned[row["pad"]] = pair
    core = [row for row in side_rows if row["direction"] == "supply" and row["supply_group"].startswith("core ")]
    for row in side_rows:
        if row["direction"] == "input":
            nearest = min(core, key=lambda supply: abs(supply["pad"] - row["pad"]), default=None)
            assigned[row["pad"]] = nearest["supply_group"] if nearest else None
    return assigned


def check_supply_groups(checks, rows):
    faults = []
    load = {}
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        for row in side_rows:
            if row["direction"] != "supply":
                continue
            kind = "I/O" if "IOV" in row["cell"] else "core"
            if not re.fullmatch(rf"{re.escape(kind)} {side[0]}[0-9]+", row["supply_group"]):
                faults.append(f"{side} pad {row['pad']}: the {row['cell']} pad is in the group "
                              f"'{row['supply_group']}', expected {kind} {side[0]}<n>")
        assigned = supply_groups(side_rows)
        for row in side_rows:
            if row["direction"] == "supply":
                continue
            expected = assigned.get(row["pad"])
            if row["supply_group"] != expected:
                faults.append(f"{side} pad {row['pad']}: {row['port']} is in the group {row['supply_group']}, "
                              f"expected {expected or 'none'}")
            if row["direction"] in ("output", "inout"):
                load.setdefault(row["supply_group"], []).append(row["port"])
    checks.result("supply groups", faults, "every signal pad has the pair that the supply rule gives")

    faults = [f"{pair} serves {len(ports)} outputs ({ports[0]} to {ports[-1]})"
              for pair, ports in load.items() if len(ports) > GROUP_OUTPUT_LIMIT]
    checks.result("output groups", faults,
                  f"{len(load)} I/O pairs serve outputs, at most {GROUP_OUTPUT_LIMIT} each by Pad ring")


# Pad ring document

def read_pad_ring(path):
    lines = read_text(path).splitlines()
    tables = {}
    side = None
    row = None
    rows = []

    def close_row():
        if row is not None:
            rows.append(row)

    for index, line in enumerate(lines):
        if re.fullmatch(r"[-=]{3,}", line.strip()):
            continue
        underline = index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1].strip())
        if underline and line.strip():
            close_row()
            row = None
            if side:
                tables[side] = rows
            word = re.split(r"[\s,]+", line.strip())[0].lower()
            side = word if word in SIDES else None
            rows = []
            continue
        if side is None:
            continue
        start = re.match(r"^\s*\*\s+-(?:\s(.*))?$", line)
        more = re.match(r"^\s+-(?:\s(.*))?$", line)
        if start:
            close_row()
            row = [(start.group(1) or "").strip()]
        elif more and row is not None:
            row.append((more.group(1) or "").strip())
        elif line.strip() and not line.strip().startswith((".. ", ":")):
            raise CannotRun(f"{path} line {index + 1}: cannot parse '{line.strip()}'")
    close_row()
    if side:
        tables[side] = rows

    pads = {}
    for side in SIDES:
        if side not in tables or len(tables[side]) < 2:
            raise CannotRun(f"{path} has no pad table for the {side} side")
        header = tables[side][0]
        wanted = ["Pad", "Signal", "Instance", "Net", "Cell"]
        if any(column not in header for column in wanted):
            raise CannotRun(f"{path}: the {side} table has the columns {header}")
        pads[side] = []
        for values in tables[side][1:]:
            if len(values) != len(header):
                raise CannotRun(f"{path}: a {side} row has {len(values)} cells, not {len(header)}: {values}")
            entry = dict(zip(header, values))
            if not entry["Pad"].isdigit():
                raise CannotRun(f"{path}: '{entry['Pad']}' is no pad number on the {side} side")
            entry["Pad"] = int(entry["Pad"])
            pads[side].append(entry)
    return pads


def check_pad_ring(checks, rows, pads, path):
    for side in SIDES:
        listed = {row["pad"]: row for row in rows if row["side"] == side}
        documented = {entry["Pad"]: entry for entry in pads[side]}
        faults = []
        if len(listed) != len(documented):
            faults.append(f"the list has {len(listed)} pads, Pad ring {len(documented)}")
        for number in sorted(set(listed) | set(documented)):
            row = listed.get(number)
            entry = documented.get(number)
            if row is None or entry is None:
                faults.append(f"pad {number} is only in {'Pad ring' if row is None else 'the list'}")
                continue
            supply = re.fullmatch(r"u_pad_((?:io)?v(?:dd|ss))_([a-z]+[0-9]+)", entry["Instance"])
            if supply:
                kind = "I/O" if supply.group(1).startswith("io") else "core"
                same_port = (row["direction"] == "supply" and row["port"].lower() == entry["Net"].lower()
                             and row["supply_group"] == f"{kind} {supply.group(2)}")
                expected = f"{entry['Net']} of {kind} {supply.group(2)} ({entry['Cell']})"
            else:
                same_port = row["direction"] != "supply" and row["port"] == entry["Net"]
                expected = f"{entry['Net']} at {entry['Signal'] or 'no position'} ({entry['Cell']})"
            if not same_port or row["signal"] != entry["Signal"] or row["cell"] != entry["Cell"]:
                faults.append(f"pad {number}: the list has {describe(row)}, Pad ring {expected}")
        checks.result(f"pad ring, {side} side", faults, f"{len(listed)} pads against {path}")


# Netlist ports

def read_netlist_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    pattern = r"\bmodule\s+([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b"
    for match in re.finditer(pattern, text, re.S):
        modules[match.group(1)] = (match.group(2) or "", match.group(3))
    if not modules:
        raise CannotRun(f"{path} holds no module")
    if top is None:
        used = set()
        for name, (header, body) in modules.items():
            for word in re.findall(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(|[\\A-Za-z_])", body, re.M):
                if word in modules and word != name:
                    used.add(word)
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"{path}: {len(tops)} top modules ({', '.join(tops)}), give --top")
        top = tops[0]
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")
    header, body = modules[top]

    declarations = []
    if re.search(r"\b(input|output|inout)\b", header):
        direction = None
        width = None
        for item in header.split(","):
            match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?((?:(?:wire|reg|logic|signed|unsigned|var)\s+)*)"
                                 r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([A-Za-z_][\w$]*)\s*", item)
            if not match:
                raise CannotRun(f"{path}: cannot parse the port '{item.strip()}' of {top}")
            if match.group(1):
                direction = match.group(1)
                width = None
            if match.group(3) is not None:
                width = (int(match.group(3)), int(match.group(4)))
            if direction is None:
                raise CannotRun(f"{path}: the port {match.group(5)} of {top} has no direction")
            declarations.append((match.group(5), direction, width))
    else:
        names = [name.strip() for name in header.split(",") if name.strip()]
        found = {}
        statement = r"(?:^|(?<=;))\s*(input|output|inout)\b\s*((?:(?:wire|reg|logic|signed|unsigned)\s+)*)" \
                    r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);"
        for match in re.finditer(statement, body, re.M):
            width = (int(match.group(3)), int(match.group(4))) if match.group(3) is not None else None
            for name in match.group(5).split(","):
                found[name.strip()] = (match.group(1), width)
        for name in names:
            if name not in found:
                raise CannotRun(f"{path}: the port {name} of {top} has no direction")
            declarations.append((name, *found[name]))

    ports = {}
    for name, direction, width in declarations:
        if width is None:
            ports[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CannotRun(f"{path}: {top} has no ports")
    return top, ports


def check_netlist(checks, rows, top, ports, path):
    signal_rows = [row for row in rows if row["direction"] != "supply"]
    counts = {}
    for row in signal_rows:
        counts[row["port"]] = counts.get(row["port"], 0) + 1
    faults = [f"{port} has no row" for port in ports if port not in counts]
    faults += [f"{port} has {counts[port]} rows" for port in ports if counts.get(port, 0) > 1]
    checks.result("netlist ports", faults, f"{len(ports)} ports of {top} in {path}, each on one signal row")

    faults = [f"{row['port']} is an {ports[row['port']]} in the netlist, {row['direction']} in the list"
              for row in signal_rows if row["port"] in ports and ports[row["port"]] != row["direction"]]
    checks.result("netlist directions", faults, "every signal row has its port's direction")

    faults = [f"{row['side']} pad {row['pad']}: {row['port']} is no port of {top}"
              for row in signal_rows if row["port"] not in ports]
    checks.result("no extra rows", faults, f"{len(signal_rows)} signal rows")


# Layout

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO[ \t]+(\S+)(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        raise CannotRun("the LEF files hold no macro")
    return masters


def def_section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise CannotRun(f"{path} has no {name} section")
    return text[start.end():end.start()]


def read_layout(path, masters):
    """Derive the pad rows of a DEF the way the generator does, by geometry."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]+);", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die_x0, die_x1 = min(points[0::2]) / scale, max(points[0::2]) / scale
    die_y0, die_y1 = min(points[1::2]) / scale, max(points[1::2]) / scale

    pads = {}
    bonds = {}
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: cannot parse the component '{statement.strip()[:80]}'")
        master = masters.get(words[2])
        if master is None or master[2] not in PAD_CLASSES + BOND_CLASSES:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not placed:
            raise CannotRun(f"{path}: the pad {words[1]} is not placed")
        width, height = master[0], master[1]
        if placed.group(3) in SWAPPED_ORIENTATIONS:
            width, height = height, width
        x0 = int(placed.group(1)) / scale
        y0 = int(placed.group(2)) / scale
        box = (x0, y0, x0 + width, y0 + height)
        if master[2] in BOND_CLASSES:
            bonds[words[1]] = box
        else:
            pads[words[1]] = {"cell": words[2], "box": box, "power": master[2] == "PAD POWER"}
    if not pads:
        raise CannotRun(f"{path} holds no pad cells")

    bond_nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_section(text, section, path).split(";"):
            head = statement.split("+", 1)[0].split(None, 2)
            if len(head) < 3 or head[0] != "-":
                continue
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2]):
                if component in bonds:
                    bond_nets[component] = head[1]

    placed = {side: [] for side in SIDES}
    for name, pad in pads.items():
        x0, y0, x1, y1 = pad["box"]
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        gaps = {"south": centre_y - die_y0, "north": die_y1 - centre_y,
                "west": centre_x - die_x0, "east": die_x1 - centre_x}
        side = min(SIDES, key=lambda key: gaps[key])
        found = []
        for bond, (bx0, by0, bx1, by1) in bonds.items():
            bond_x = (bx0 + bx1) / 2
            bond_y = (by0 + by1) / 2
            within_x = x0 < bond_x < x1
            within_y = y0 < bond_y < y1
            if (within_x and not y0 <= bond_y <= y1) or (within_y and not x0 <= bond_x <= x1):
                found.append((bond, bond_x, bond_y))
        if len(found) != 1:
            raise CannotRun(f"{path}: the pad {name} has {len(found)} bond pads outside it")
        bond, bond_x, bond_y = found[0]
        if bond not in bond_nets:
            raise CannotRun(f"{path}: the bond pad {bond} is on no net")
        along = centre_x if side in ("south", "north") else centre_y
        placed[side].append((along, name, pad, bond_nets[bond], bond_x - die_x0, bond_y - die_y0))

    layout = []
    for side in SIDES:
        signal = 0
        for number, (_, name, pad, net, bond_x, bond_y) in enumerate(sorted(placed[side]), 1):
            position = ""
            if not pad["power"]:
                signal += 1
                position = f"{side[0].upper()}{signal}"
            layout.append({"side": side, "pad": number, "signal": position, "port": net, "cell": pad["cell"],
                           "x": bond_x, "y": bond_y, "instance": name.replace("\\", "")})
    return layout


def check_layout(checks, rows, layout, path):
    listed = {(row["side"], row["pad"]): row for row in rows}
    found = {(pad["side"], pad["pad"]): pad for pad in layout}
    faults = []
    for key in sorted(set(listed) | set(found), key=lambda key: (SIDES.index(key[0]), key[1])):
        row = listed.get(key)
        pad = found.get(key)
        where = f"{key[0]} pad {key[1]}"
        if row is None or pad is None:
            faults.append(f"{where} is only in {'the layout' if row is None else 'the list'}")
            continue
        if (row["port"], row["signal"], row["cell"]) != (pad["port"], pad["signal"], pad["cell"]):
            faults.append(f"{where}: the list has {row['port']} at {row['signal'] or 'no position'} "
                          f"({row['cell']}), the layout {pad['port']} at {pad['signal'] or 'no position'} "
                          f"({pad['cell']}, {pad['instance']})")
    checks.result("layout pads", faults, f"{len(layout)} pads in {path} on the same side, place and port")

    faults = []
    for key, row in listed.items():
        pad = found.get(key)
        if pad and (abs(row["x"] - pad["x"]) > TOLERANCE or abs(row["y"] - pad["y"]) > TOLERANCE):
            faults.append(f"{key[0]} pad {key[1]} ({row['port']}): the list has ({row['x']:.3f}, {row['y']:.3f}), "
                          f"the layout ({pad['x']:.3f}, {pad['y']:.3f})")
    checks.result("layout bond pads", faults, f"every bond pad centre within {TOLERANCE} um of the layout's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="pin list table (CSV)")
    parser.add_argument("--document", help="generated pin list document, which must hold the same rows")
    parser.add_argument("--pads", required=True, help="pad ring document")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the chip")
    parser.add_argument("--top", help="top module, found in the netlist when not given")
    parser.add_argument("--def", dest="def_file", help="layout with the pads placed")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, for the pad and bond pad sizes")
    args = parser.parse_args()

    checks = Checks()
    try:
        print(f"check_pin_list: reading {args.list}")
        rows = read_pin_list(args.list)
        checks.result("pin list", [], f"{len(rows)} pads in {args.list}")
        if args.document:
            check_document(checks, rows, read_list_document(args.document), args.document)
        check_numbering(checks, rows)
        check_supply_groups(checks, rows)

        print(f"check_pin_list: reading {args.pads}")
        check_pad_ring(checks, rows, read_pad_ring(args.pads), args.pads)

        print(f"check_pin_list: reading {args.netlist}")
        top, ports = read_netlist_ports(args.netlist, args.top)
        check_netlist(checks, rows, top, ports, args.netlist)

        if args.def_file:
            if not args.lef:
                raise CannotRun("a DEF needs the LEF files of its pads (--lef)")
            print(f"check_pin_list: reading {len(args.lef)} LEF files and {args.def_file}")
            layout = read_layout(args.def_file, read_lef_masters(args.lef))
            check_layout(checks, rows, layout, args.def_file)
    except CannotRun as error:
        checks.failed += 1
        print(f"cannot run: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
