#!/usr/bin/env python3
"""Floorplan and scan checks of the placed design"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate|inv)")
# Output pins met on the way back from a clock pin, with the input that leads on
CLOCK_OUTPUTS = {"X": "A", "Y": "A", "GCLK": "CLK", "Q": None, "Q_N": None, "p2c": None}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        sys.stdout.flush()


def read_settings(setup, settings_dir):
    """Source the flow's Tcl settings in tclsh and return their values."""
    files = [setup] + sorted(os.path.join(settings_dir, name)
                             for name in os.listdir(settings_dir) if name.endswith(".tcl"))
    script = "".join(f"source {{{path}}}\n" for path in files)
    script += """
foreach name [lsort [info globals]] {
    if {$name in {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel tcl_library tcl_pkgPath tcl_platform auto_path auto_index errorInfo errorCode tcl_rcFileName}} {
        continue
    }
    if {[array exists $name]} {
        foreach key [lsort [array names $name]] {
            puts -nonewline "$name\x1f$key\x1f[set ${name}($key)]\x1e"
        }
    } else {
        puts -nonewline "$name\x1f\x1f[set $name]\x1e"
    }
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"cannot read the settings: {result.stderr.strip()}")
    values = {}
    for record in result.stdout.split("\x1e")[:-1]:
        name, key, value = record.split("\x1f")
        if key:
            values.setdefault(name, {})[key] = value
        else:
            values[name] = value
    return values


def tcl_list(text):
    """Split a Tcl list of plain words and braced words."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index].replace("\\", ""))
    return words


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and statement:
                store_statement(design, section, statement)
                statement = []
            statement.extend(words)
            if statement and statement[-1] == ";":
                store_statement(design, section, statement)
                statement = []
    return design


def unescape(name):
    return name.replace("\\", "")


def store_statement(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        status = None
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status,
                                       "location": location, "orientation": orientation}
    elif section == "PINS":
        if "NET" in words:
            design["pins"][name] = unescape(words[words.index("NET") + 1])
    elif section in ("NETS", "SPECIALNETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"].setdefault(name, []).extend(connections)
    if section == "SPECIALNETS":
        layer = None
        width = 0
        points = []
        for word_index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                add_special_wire(design, name, layer, width, points)
                layer = words[word_index + 1]
                width = int(words[word_index + 2])
                points = []
            elif word == "(" and layer is not None:
                x, y = words[word_index + 1], words[word_index + 2]
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        add_special_wire(design, name, layer, width, points)


def add_special_wire(design, net, layer, width, points):
    if layer is None or len(points) < 2:
        return
    (x1, y1), (x2, y2) = points[0], points[1]
    half = width // 2
    if y1 == y2:
        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    else:
        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    design["special"].append((net, layer, width, box))


def instance_box(component, macro, units):
    x, y = component["location"]
    width, height = (round(size * units) for size in macro["size"])
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def signal_pin_side(macro, orientation):
    """Edge of the placed macro that holds most of its signal pins."""
    width, height = macro["size"]
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL" or not pin["rects"]:
            continue
        _, x1, y1, x2, y2 = pin["rects"][0]
        distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
        counts[min(distances, key=distances.get)] += 1
    side = max(counts, key=counts.get)
    flips = {"N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
             "FS": {"south": "north", "north": "south"}, "FN": {"west": "east", "east": "west"}}
    return flips.get(orientation, {}).get(side, side)


def check_utilization(checks, design, macros, settings):
    units = design["units"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            max(row[1] for row in design["rows"]))
    core = (core[0], core[1], core[2], core[3] + round(row_height(macros) * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None or macro["class"] not in ("CORE", "BLOCK"):
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = instance_box(component, macro, units)
        if overlaps(box, core):
            used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = used / core_area
    low, high = (float(value) for value in settings["utilization_range"].split())
    faults = [] if low <= utilization <= high else [f"{utilization:.3f} lies outside {low} to {high}"]
    checks.result("utilization", faults, f"{utilization:.1%} of a {core_area / units ** 2 / 1e6:.3f} mm2 core")
    return core


def row_height(macros):
    """Height of the cell rows, taken from any single-height cell."""
    return macros["sg13g2_inv_1"]["size"][1]


def check_keepouts(checks, design, macros, settings):
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    blocks = [(name, instance_box(component, macros[component["master"]], units))
              for name, component in design["components"].items()
              if component["master"] in macros and macros[component["master"]]["class"] == "BLOCK"]
    faults = []
    for name, box in blocks:
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell_name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None or macro["class"] != "CORE" or component["location"] is None:
                continue
            if overlaps(instance_box(component, macro, units), keepout):
                faults.append(f"{cell_name} lies within {settings['macro_halo']} um of {name}")
        for row in design["rows"]:
            row_box = (row[0], row[1], row[0] + row[2] * row[3], row[1] + 1)
            if overlaps(row_box, keepout):
                faults.append(f"a row at y {row[1] / units} enters the keep-out of {name}")
    checks.result("keep-outs", faults, f"{len(blocks)} macros with {settings['macro_halo']} um halos")


def check_spi_region(checks, design, macros, settings, core):
    units = design["units"]
    pattern = settings["spi_region_pattern"]
    width = float(settings["spi_region_size"].split()[0])
    east = core[0] + round(width * units)
    faults = []
    count = 0
    for name, component in design["components"].items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        macro = macros.get(component["master"])
        if macro is None:
            continue
        count += 1
        box = instance_box(component, macro, units)
        if box[2] > east:
            faults.append(f"{name} lies {(box[2] - east) / units:.1f} um east of the SPI region")
    if count == 0:
        faults.append(f"no cell matches {pattern}")
    checks.result("SPI region", faults[:5] + ([f"and {len(faults) - 5} more"] if len(faults) > 5 else []),
                  f"{count} cells within {width} um of the core's west edge")


def pad_of(design, name):
    if name in design["components"]:
        return name
    net = design["pins"].get(name)
    for component, pin in design["nets"].get(net, []):
        if pin == "pad" and not component.startswith("IO_BOND"):
            return component
    return None


def check_pads(checks, design, macros, settings):
    units = design["units"]
    die = design["die"]
    gap = round(float(settings["pad_gap"]) * units)
    orders = settings["pad_order"]
    faults = []
    placed = set()
    for side in ("south", "north", "west", "east"):
        names = tcl_list(orders[side])
        pads = []
        for name in names:
            pad = pad_of(design, name)
            if pad is None:
                faults.append(f"no pad for {name}")
                continue
            component = design["components"][pad]
            box = instance_box(component, macros[component["master"]], units)
            edges = {"south": box[1] - die[1], "north": die[3] - box[3],
                     "west": box[0] - die[0], "east": die[2] - box[2]}
            actual = min(edges, key=edges.get)
            if actual != side:
                faults.append(f"{name} lies on the {actual} side, not the {side}")
            pads.append((name, box))
            placed.add(pad)
        axis = 0 if side in ("south", "north") else 1
        for (first, first_box), (second, second_box) in zip(pads, pads[1:]):
            if second_box[axis] <= first_box[axis]:
                faults.append(f"{second} comes before {first} on the {side} side")
            elif second_box[axis] - first_box[axis + 2] < gap:
                faults.append(f"{first} and {second} are less than {settings['pad_gap']} um apart")
    for name, component in design["components"].items():
        if component["master"].startswith("sg13g2_IOPad") and name not in placed:
            faults.append(f"pad {name} is in no pad order")
    checks.result("pad sides and order", faults, f"{len(placed)} pads")


def check_macros(checks, design, macros, settings, core):
    units = design["units"]
    faults = []
    banks = []
    command = []
    for name, component in design["components"].items():
        if component["master"] == settings["bank_master"]:
            match = re.search(r"g_bank\[(\d+)\]", name)
            banks.append((int(match.group(1)) if match else -1, name, component))
        elif component["master"] == settings["command_master"]:
            command.append((name, component))
    banks.sort()
    if len(banks) != 8:
        faults.append(f"{len(banks)} banks, not eight")
    want = ORIENTATIONS.get(settings["bank_orientation"], settings["bank_orientation"])
    boxes = []
    for index, name, component in banks:
        box = instance_box(component, macros[component["master"]], units)
        boxes.append(box)
        if component["orientation"] != want:
            faults.append(f"bank {index} is oriented {component['orientation']}, not {want}")
        side = signal_pin_side(macros[component["master"]], component["orientation"])
        if side != "south":
            faults.append(f"bank {index} has its pins on the {side} side")
        if box[3] != core[3]:
            faults.append(f"bank {index} does not reach the north edge of the core")
    for position, (first, second) in enumerate(zip(boxes, boxes[1:])):
        channel = (second[0] - first[2]) / units
        least = float(settings["bank_middle_channel"] if position == 3 else settings["bank_channel"])
        if channel < least:
            faults.append(f"the channel after bank {position} is {channel:.2f} um, under {least} um")
    if len(command) != 1:
        faults.append(f"{len(command)} command memories, not one")
    for name, component in command:
        box = instance_box(component, macros[component["master"]], units)
        if (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2:
            faults.append("the command memory lies in the west half")
        if signal_pin_side(macros[component["master"]], component["orientation"]) != "south":
            faults.append("the command memory's pins do not face south")
    checks.result("macro orientation and row", faults, f"{len(banks)} banks and {len(command)} command memory")


def buffered_nets(net, loads, components, pin_net):
    """The net and every net behind buffers, inverters and delay cells that it drives.

    Repair can put an inverter pair on a chain, so each net comes with the
    number of inversions on the way to it.
    """
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop(0)
        for component, pin in loads.get(current, []):
            if pin != "A" or not BUFFER_MASTERS.match(components[component]["master"]):
                continue
            inverts = components[component]["master"].startswith("sg13g2_inv")
            output = pin_net.get((component, "Y" if inverts else "X"))
            if output is not None and output not in found:
                found[output] = found[current] + inverts
                queue.append(output)
    return found


def scan_loads(net, loads, components, flops, pin_net):
    return [(component, inversions)
            for each, inversions in buffered_nets(net, loads, components, pin_net).items()
            for component, pin in loads.get(each, []) if pin == "SCD" and component in flops]


def reaches(net, target, loads, components, pin_net):
    return any(target in loads.get(each, []) and inversions % 2 == 0
               for each, inversions in buffered_nets(net, loads, components, pin_net).items())


def check_chains(checks, design, settings):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    count = int(settings["scan_chain_count"])
    inputs = tcl_list(settings["scan_input_ports"])
    pattern = re.compile(settings["scan_output_pattern"])
    output_pin = settings["scan_output_pin"]
    outputs = {}
    for name in components:
        match = pattern.search(name)
        if match:
            outputs[int(match.group(1))] = name
    faults = []
    lengths = []
    orders = []
    seen = set()
    for chain in range(count):
        if chain >= len(inputs) or chain not in outputs:
            faults.append(f"chain {chain} has no scan input or output")
            continue
        pad = pad_of(design, inputs[chain])
        net = pin_net.get((pad, "p2c")) if pad else None
        order = []
        ended = False
        while net is not None and len(order) <= len(flops):
            if reaches(net, (outputs[chain], output_pin), loads, components, pin_net):
                ended = True
                break
            following = scan_loads(net, loads, components, flops, pin_net)
            if len(following) != 1:
                faults.append(f"chain {chain} forks or stops after {len(order)} registers")
                break
            flop, inversions = following[0]
            if inversions % 2:
                faults.append(f"chain {chain} inverts its data ahead of {flop}")
            order.append(flop)
            net = pin_net.get((flop, "Q")) or pin_net.get((flop, "Q_N"))
        if not ended:
            faults.append(f"chain {chain} does not reach {outputs[chain]}/{output_pin}")
        if order and "stage1_q" in order[-1]:
            faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        twice = seen.intersection(order)
        if twice:
            faults.append(f"chain {chain} repeats {len(twice)} registers")
        seen.update(order)
        lengths.append(len(order))
        orders.append(order)
    if len(outputs) != count:
        faults.append(f"{len(outputs)} scan output muxes for {count} chains")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if seen != flops:
        faults.append(f"{len(flops - seen)} scan flops are in no chain")
    unscanned = [name for name, component in components.items() if re.match(r"sg13g2_df", component["master"])]
    if unscanned:
        faults.append(f"{len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
    checks.result("scan chains", faults, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers")
    return orders


def clock_domains(design, flops):
    """Trace each flop's clock back to a clock pad or a divider register.

    Buffers, inverters and clock gates are passed, and a clock mux is followed
    through A0, which it selects in functional mode.
    """
    components = design["components"]
    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if pin in CLOCK_OUTPUTS:
                drivers[net] = (component, pin)
    port_of_net = {net: port for port, net in design["pins"].items()}
    roots = {}

    def root(net):
        if net in roots:
            return roots[net]
        roots[net] = None
        driver = drivers.get(net)
        if driver is None:
            return None
        component, pin = driver
        master = components[component]["master"]
        if pin == "p2c":
            found = port_of_net.get(pin_net.get((component, "pad")))
        elif pin in ("Q", "Q_N"):
            found = f"{component} divided"
        else:
            source = "A0" if master.startswith("sg13g2_mux2") else CLOCK_OUTPUTS[pin]
            found = root(pin_net.get((component, source)))
        roots[net] = found
        return found

    return {flop: root(pin_net.get((flop, "CLK"))) for flop in flops}


def check_crossings(checks, design, settings, orders):
    flops = [flop for order in orders for flop in order]
    domains = clock_domains(design, flops)
    reference = settings["scan_reference_clock"]
    limit = int(settings["scan_crossing_limit"])
    faults = [f"the clock of {flop} leads to no clock pad" for flop in flops if domains[flop] is None]
    counts = []
    for chain, order in enumerate(orders):
        crossings = 0
        for previous, flop in zip(order, order[1:]):
            before, after = domains[previous], domains[flop]
            if before == after or before is None or after is None:
                continue
            crossings += 1
            if reference not in (before, after):
                faults.append(f"chain {chain} steps from {before} to {after} at {flop}")
        if crossings > limit:
            faults.append(f"chain {chain} crosses clock domains {crossings} times, over the limit of {limit}")
        counts.append(crossings)
    checks.result("scan domain crossings", faults,
                  f"{min(counts, default=0)} to {max(counts, default=0)} crossings a chain, limit {limit}")


def check_layers(checks, settings):
    faults = []
    if settings.get("signal_layers") != "Metal1-TopMetal1":
        faults.append(f"signals route on {settings.get('signal_layers')}, not Metal1 to TopMetal1")
    checks.result("routing layers", faults, f"signals on {settings.get('signal_layers')}")


def check_top_metal_spacing(checks, design):
    """TopMetal2 lines over 5 um wide keep 5 um from any line beside them for over 50 um."""
    units = design["units"]
    wide = 5 * units
    run = 50 * units
    wires = [(net, box) for net, layer, width, box in design["special"] if layer == "TopMetal2"]
    faults = []
    for index, (net, box) in enumerate(wires):
        for other_net, other in wires[index + 1:]:
            widths = (min(box[2] - box[0], box[3] - box[1]), min(other[2] - other[0], other[3] - other[1]))
            if max(widths) <= wide or overlaps(box, other):
                continue
            along_x = min(box[2], other[2]) - max(box[0], other[0])
            along_y = min(box[3], other[3]) - max(box[1], other[1])
            if along_x > run:
                gap = max(other[1] - box[3], box[1] - other[3])
            elif along_y > run:
                gap = max(other[0] - box[2], box[0] - other[2])
            else:
                continue
            if 0 < gap < wide:
                faults.append(f"{net} and {other_net} at {box[0] / units:.1f},{box[1] / units:.1f} "
                              f"are {gap / units:.2f} um apart")
    checks.result("TopMetal2 spacing", faults, f"{len(wires)} supply lines on TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's stage settings")
    parser.add_argument("--setup", default="flow/fcsa_chip/setup.tcl")
    args = parser.parse_args()

    print(f"reading {args.setup} and {args.settings}")
    settings = read_settings(args.setup, args.settings)
    lefs = tcl_list(settings["cell_lefs"])
    print(f"reading {len(lefs)} LEF files")
    macros = read_lef(lefs)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    print(f"{len(design['components'])} components, {len(design['nets'])} nets")

    checks = Checks()
    core = check_utilization(checks, design, macros, settings)
    check_keepouts(checks, design, macros, settings)
    check_pads(checks, design, macros, settings)
    check_spi_region(checks, design, macros, settings, core)
    check_macros(checks, design, macros, settings, core)
    orders = check_chains(checks, design, settings)
    check_crossings(checks, design, settings, orders)
    check_layers(checks, settings)
    check_top_metal_spacing(checks, design)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
