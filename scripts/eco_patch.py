#!/usr/bin/env python3
"""Netlist patch of a functional ECO"""

# The patch is found by comparing two synthesized netlists, the release's and
# the patched RTL's, by random simulation. Registers, clock gates, macros and
# pads are boundaries, named alike in both. A boundary input whose values
# differ is a changed endpoint. Its new cone is built from the patched
# netlist's gates, down to boundaries or to nets whose values a net of the
# release also has and whose driver the layout still holds. The equivalence
# checks of the ECO's netlist prove the result.

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict


# Liberty: pin directions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        cell = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\})', text):
            if match.group(1):
                group, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
                depth += 1
                if group == "cell":
                    cell = name
                    cell_depth = depth
                    cells[cell] = {"pins": {}, "state": False, "function": {}}
                elif cell and group in ("pin", "bus") and pin is None:
                    pin = name
                    pin_depth = depth
                elif cell and group in ("ff", "latch", "statetable", "memory"):
                    cells[cell]["state"] = True
            elif match.group(3):
                if cell and pin and match.group(3) == "direction":
                    base = re.sub(r"\[.*\]$", "", pin)
                    cells[cell]["pins"][base] = match.group(4).strip()
                if cell and pin and match.group(3) == "function":
                    cells[cell]["function"][pin] = match.group(4).strip()
            else:
                if pin is not None and depth == pin_depth:
                    pin = None
                if cell is not None and depth == cell_depth:
                    cell = None
                depth -= 1
    return cells


# Random simulation
# Every net gets its values under PATTERNS random input patterns as one
# integer. A register's output, a port or a macro pin gets the same patterns
# in both netlists, drawn from its name. The patterns come in three parts,
# with ones at a half, an eighth and seven eighths of the bits, so that wide
# conditions of either sense are met too.
PART = 4096
PATTERNS = 3 * PART
MASK = (1 << PATTERNS) - 1


def random_bits(name, part):
    words = []
    counter = 0
    while len(words) * 256 < PART:
        words.append(hashlib.sha256(f"{name}#{part}#{counter}".encode()).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "big") & ((1 << PART) - 1)


def pattern(name):
    half = random_bits(name, 0)
    draws = [random_bits(name, index) for index in range(1, 4)]
    sparse = draws[0] & draws[1] & draws[2]
    dense = draws[0] | draws[1] | draws[2]
    return half | (sparse << PART) | (dense << (2 * PART))


EXPRESSIONS = {}
CONSTANTS = {}
PROOF_CONFLICTS = 100000
REUSE_CHOICES = 4


def evaluate(function, inputs, mask=None):
    mask = MASK if mask is None else mask
    expression = EXPRESSIONS.get(function)
    if expression is None:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = compile(text, function, "eval")
        EXPRESSIONS[function] = expression
    if function in ("0", "1"):
        return mask if function == "1" else 0
    return eval(expression, {}, dict(inputs)) & mask


# Structural Verilog of one flat module
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"eco_patch: no module in {path}")
    body = module.group(3)
    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            bounds = re.fullmatch(r"\[(\d+):(\d+)\]", width or "")
            if bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
            widths[name] = width
    instances = {}
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} \n")) if bit]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = normalize_net(bit)
            elif net:
                pins[pin] = normalize_net(net)
        instances[unescape(name)] = {"master": master, "pins": pins}
    return {"name": module.group(1), "ports": ports, "widths": widths, "instances": instances, "assigns": assigns}


def normalize_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    constant = re.fullmatch(r"1'b([01])", net)
    if constant:
        return "1'b" + constant.group(1)
    return net


PHYSICAL_MASTERS = r"sg13g2_(fill|decap|antenna|Filler|Corner|IOPadIOVdd|IOPadIOVss|IOPadVdd|IOPadVss)|bondpad"


class Netlist:
    def __init__(self, parsed, liberty, label):
        self.label = label
        self.ports = parsed["ports"]
        self.instances = parsed["instances"]
        self.liberty = liberty
        if parsed["assigns"]:
            raise SystemExit(f"eco_patch: {label} has assign statements, which this script does not read")
        self.driver = {}
        self.loads = defaultdict(list)
        # Leave out cells without a function: fillers, diodes, bond pads, corners
        physical = [name for name, instance in self.instances.items()
                    if instance["master"] not in liberty
                    or "output" not in liberty[instance["master"]]["pins"].values()]
        unknown = sorted({self.instances[name]["master"] for name in physical
                          if not re.match(PHYSICAL_MASTERS, self.instances[name]["master"])})
        if unknown:
            raise SystemExit(f"eco_patch: {label}: no Liberty function for {' '.join(unknown)}")
        for name in physical:
            del self.instances[name]
        for name, instance in self.instances.items():
            cell = liberty[instance["master"]]
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"eco_patch: {label}: {instance['master']} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.values = {}

    def is_gate(self, name):
        master = self.instances[name]["master"]
        cell = self.liberty[master]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        # Signal pads pass their input through, so that held ports reach the core
        return (master.startswith("sg13g2_") and not cell["state"] and len(outputs) == 1
                and outputs[0] in cell["function"] and not master.startswith("sg13g2_tie"))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_patch: {self.label}: net {current} has no driver")
            name, pin = driver
            if name == "":
                if pin in CONSTANTS:
                    self.values[current] = MASK if CONSTANTS[pin] else 0
                else:
                    self.values[current] = pattern("port:" + pin)
                stack.pop()
                continue
            instance = self.instances[name]
            master = instance["master"]
            if master.startswith("sg13g2_tie"):
                self.values[current] = MASK if "hi" in master else 0
                stack.pop()
                continue
            if not self.is_gate(name):
                self.values[current] = pattern(f"boundary:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in instance["pins"].items() if p != pin}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.liberty[master]["function"].get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: {master} has no function for {pin}")
            self.values[current] = evaluate(function, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if self.is_gate(name) or instance["master"].startswith("sg13g2_tie"):
                continue
            cell = self.liberty[instance["master"]]
            for pin, net in instance["pins"].items():
                if cell["pins"][re.sub(r"\[\d+\]$", "", pin)] != "output":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("", port)] = port
        return points


    # Cones as BLIF, for the proofs
    # Each gate of the cones of the given nets becomes a .names table, with its
    # nets named under a prefix. A boundary output, a port or a constant is
    # named alike in both netlists, so that the two share their inputs.
    def leaf_name(self, net):
        if net.startswith("1'b"):
            return "const_" + net[-1]
        name, pin = self.driver[net]
        if name == "":
            if pin in CONSTANTS:
                return "const_" + str(CONSTANTS[pin])
            return "port:" + pin
        master = self.instances[name]["master"]
        if master.startswith("sg13g2_tie"):
            return "const_" + ("1" if "hi" in master else "0")
        if not self.is_gate(name):
            return f"boundary:{name}/{pin}"
        return None

    def blif_name(self, net, prefix):
        leaf = self.leaf_name(net)
        return leaf if leaf is not None else prefix + net

    def write_cones(self, nets, prefix, lines, leaves):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf_name(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, pin = self.driver[net]
            instance = self.instances[name]
            inputs = sorted((p, n) for p, n in instance["pins"].items() if p != pin)
            function = self.liberty[instance["master"]]["function"][pin]
            lines.append(".names " + " ".join(self.blif_name(n, prefix) for _, n in inputs)
                         + " " + prefix + net)
            for row in range(1 << len(inputs)):
                bits = {p: (row >> index) & 1 for index, (p, _) in enumerate(inputs)}
                if evaluate(function, bits, 1):
                    lines.append("".join(str(bits[p]) for p, _ in inputs) + " 1")
            stack.extend(n for _, n in inputs)


# Proofs of equal nets
# Each pair (first netlist's net, second netlist's net, inverted) becomes an
# output of one network that is 1 where the two differ, and ABC's SAT solver
# replaces every output that it proves 0 by a constant. A pair is proved when
# its output comes back constant 0; one that differs or is undecided is not.
# Unless held, the inputs held for the comparison are left free, so that a
# proved pair is equal in test mode too.
def prove_pairs(first, second, pairs, folder, label, held=True):
    saved = dict(CONSTANTS)
    if not held:
        CONSTANTS.clear()
    try:
        return prove_network(first, second, pairs, folder, label)
    finally:
        CONSTANTS.clear()
        CONSTANTS.update(saved)


def prove_network(first, second, pairs, folder, label):
    lines = []
    leaves = set()
    first.write_cones([pair[0] for pair in pairs], "a:", lines, leaves)
    second.write_cones([pair[1] for pair in pairs], "b:", lines, leaves)
    outputs = []
    for index, (first_net, second_net, inverted) in enumerate(pairs):
        output = f"pair_{index}"
        outputs.append(output)
        lines.append(f".names {first.blif_name(first_net, 'a:')} {second.blif_name(second_net, 'b:')} {output}")
        lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
    constants = sorted(leaf for leaf in leaves if leaf.startswith("const_"))
    inputs = sorted(leaf for leaf in leaves if not leaf.startswith("const_"))
    network = os.path.join(folder, f"{label}.blif")
    result = os.path.join(folder, f"{label}_proved.blif")
    with open(network, "w") as handle:
        handle.write(f".model {label}\n.inputs {' '.join(inputs)}\n.outputs {' '.join(outputs)}\n")
        for constant in constants:
            handle.write(f".names {constant}\n" + ("1\n" if constant == "const_1" else ""))
        handle.write("\n".join(lines) + "\n.end\n")
    command = f"read_blif {network}; strash; &get -n; &sat -C {PROOF_CONFLICTS} -z; &put; write_blif {result}"
    run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit(f"eco_patch: ABC failed on {network}: {run.stdout[-500:]} {run.stderr[-500:]}")
    proved = set()
    text = open(result).read()
    for output, cover in re.findall(r"^\.names (pair_\d+)\n((?:[ 01-]*\n)*)", text, re.M):
        if cover.strip() in ("", "0"):
            proved.add(int(output.split("_")[1]))
    print(f"eco_patch: {label}: {len(proved)} of {len(pairs)} pairs proved equal")
    return proved


def main():
    parser = argparse.ArgumentParser(description="find the netlist patch between two synthesized netlists")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the release's final database")
    parser.add_argument("--check", action="store_true",
                        help="only compare the layout's netlist with the patched one, and fail on any changed endpoint")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, cells, pads and macros")
    parser.add_argument("--constant", action="append", default=[],
                        help="NAME=VALUE, an input port held at 0 or 1, as scan_en and test_mode in functional mode")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--work", required=True, help="folder for the proofs' networks")
    parser.add_argument("--output", help="patch as Tcl lists")
    parser.add_argument("--report", help="patch summary")
    args = parser.parse_args()
    if not args.check and not (args.output and args.report):
        parser.error("--output and --report are needed unless --check is given")

    os.makedirs(args.work, exist_ok=True)
    for constant in args.constant:
        port, value = constant.split("=")
        CONSTANTS[port] = int(value)
    liberty = read_liberty(args.lib)
    print(f"eco_patch: {len(liberty)} Liberty cells")
    release = Netlist(read_netlist(args.layout), liberty, "layout")
    patched = Netlist(read_netlist(args.patched), liberty, "patched")
    layout_instances = release.instances
    print(f"eco_patch: release {len(release.instances)} cells, patched {len(patched.instances)}, "
          f"layout {len(layout_instances)}")

    # Boundary cells that come or go
    release_boundaries = {n for n in release.instances if not release.is_gate(n)
                          and not release.instances[n]["master"].startswith("sg13g2_tie")}
    patched_boundaries = {n for n in patched.instances if not patched.is_gate(n)
                          and not patched.instances[n]["master"].startswith("sg13g2_tie")}
    added_boundaries = sorted(patched_boundaries - release_boundaries)
    removed_boundaries = sorted(release_boundaries - patched_boundaries)

    # Changed endpoints
    # An endpoint whose values differ under the random patterns has changed.
    # One whose values agree has changed too unless ABC proves the two
    # functions equal, since random patterns seldom meet a wide compare.
    release_points = release.endpoints()
    patched_points = patched.endpoints()
    changed = []
    unproved = []
    alike = []
    for key, net in sorted(patched_points.items()):
        if key[0] in added_boundaries:
            changed.append(key)
            continue
        old = release_points.get(key)
        if old is None:
            raise SystemExit(f"eco_patch: endpoint {key[0]}/{key[1]} is new on a kept cell")
        if patched.value(net) != release.value(old):
            changed.append(key)
        else:
            alike.append(key)
    differing = len(changed)
    proved = prove_pairs(release, patched, [(release_points[key], patched_points[key], False) for key in alike],
                         args.work, "endpoints")
    for index, key in enumerate(alike):
        if index not in proved:
            unproved.append(key)
    changed = sorted(changed + unproved)
    print(f"eco_patch: {len(changed)} changed endpoints ({differing} by simulation, {len(unproved)} not proved "
          f"equal), {len(added_boundaries)} new and {len(removed_boundaries)} removed boundary cells")
    if args.check:
        for name, pin in changed:
            print(f"eco_patch: differs from the patched netlist: {name}/{pin}")
        for name in added_boundaries + removed_boundaries:
            print(f"eco_patch: cell in one netlist only: {name}")
        if changed or added_boundaries or removed_boundaries:
            sys.exit(f"eco_patch: FAILED, {len(changed)} endpoints not proved equal to the patched netlist's")
        print(f"eco_patch: every endpoint of {args.layout} is proved equal to the patched netlist's")
        return

    # Nets of the layout by value, with a driver that the layout holds
    # Constant values are never matched, because a wide condition that random
    # patterns never meet looks constant too. Boundary outputs come first.
    by_value = {}
    for net in sorted(release.driver, key=lambda n: (release.driver[n][0] != "" and release.is_gate(release.driver[n][0]), n)):
        value = release.value(net)
        if value in (0, MASK):
            continue
        name, pin = release.driver[net]
        if name == "":
            continue
        choices = by_value.setdefault(value, [])
        if len(choices) < REUSE_CHOICES:
            choices.append((name, pin, net))

    # Prove each candidate for reuse
    # Every gate-driven net in the patched cones of the changed endpoints that
    # a layout net matches, or matches inverted, under the random patterns is
    # proved equal before it is reused, with scan_en and test_mode free. Up to
    # REUSE_CHOICES layout nets are tried for each, boundary outputs first,
    # and the first proved is taken.
    cone_nets = []
    seen = set()
    stack = [patched_points[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in seen or patched.leaf_name(net) is not None:
            continue
        seen.add(net)
        cone_nets.append(net)
        name, pin = patched.driver[net]
        stack.extend(n for p, n in patched.instances[name]["pins"].items() if p != pin)
    candidates = []
    for net in sorted(cone_nets):
        value = patched.value(net)
        for choice in by_value.get(value, []):
            candidates.append((choice[2], net, False))
        for choice in by_value.get(MASK ^ value, []):
            candidates.append((choice[2], net, True))
    proved = prove_pairs(release, patched, candidates, args.work, "reuse", held=False)
    verified = {}
    for index, (layout_net, net, inverted) in enumerate(candidates):
        if index in proved and (net not in verified or (verified[net][1] and not inverted)):
            name, pin = release.driver[layout_net]
            verified[net] = ((name, pin), inverted)

    # Rebuild each changed endpoint's cone
    new_cells = {}
    new_nets = {}
    reused = {}
    inverted = {}
    constants = {}

    def add_cell(master, origin, output_pin):
        cell_name = args.prefix + "cell_" + str(len(new_cells))
        net_name = args.prefix + "net_" + str(len(new_nets) + len(inverted))
        connections = {output_pin: ("net", net_name)}
        new_cells[cell_name] = {"master": master, "from": origin, "pins": connections}
        return cell_name, net_name, connections

    def existing(driver):
        name, pin = driver
        if name == "":
            return ("port", pin)
        return ("pin", name, pin)

    def source_of(net):
        if net.startswith("1'b"):
            constants[net] = constants.get(net, 0) + 1
            return ("const", net)
        driver = patched.driver.get(net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        master = patched.instances[name]["master"]
        if master.startswith("sg13g2_tie"):
            value = "1'b1" if "hi" in master else "1'b0"
            constants[value] = constants.get(value, 0) + 1
            return ("const", value)
        if name in added_boundaries:
            return ("new_pin", name, pin)
        if not patched.is_gate(name):
            if name not in layout_instances:
                raise SystemExit(f"eco_patch: boundary cell {name} is missing in the layout")
            return ("pin", name, pin)
        if net in verified and not verified[net][1]:
            reused[net] = verified[net][0]
            return existing(verified[net][0])
        if net in verified:
            if net not in inverted:
                cell_name, net_name, connections = add_cell("sg13g2_inv_1", "complement of " + net, "Y")
                connections["A"] = existing(verified[net][0])
                inverted[net] = net_name
            return ("net", inverted[net])
        # A signal pad that the layout holds is a source as it stands, since a
        # port held constant, as test_mode is, matches no layout net by value
        if master.startswith("sg13g2_IOPad") and name in layout_instances:
            return ("pin", name, pin)
        if net not in new_nets:
            cell_name, net_name, connections = add_cell(master, name, pin)
            new_nets[net] = net_name
            for input_pin, input_net in sorted(patched.instances[name]["pins"].items()):
                if input_pin != pin:
                    connections[input_pin] = source_of(input_net)
        return ("net", new_nets[net])

    sys.setrecursionlimit(100000)
    reconnect = []
    for name, pin in changed:
        net = patched_points[(name, pin)]
        if name == "":
            raise SystemExit(f"eco_patch: output port {pin} changed, which this flow does not patch")
        if pin == "CLK" and name not in added_boundaries:
            raise SystemExit(f"eco_patch: the clock of {name} changed, which this flow does not patch")
        if pin == "CLK":
            # A new register joins the clock tree of the registers that share its clock net
            peers = sorted(other for other, other_pin in patched.loads[net]
                           if other_pin == "CLK" and other not in added_boundaries and other in layout_instances)
            if not peers:
                raise SystemExit(f"eco_patch: no register of the layout shares the clock of {name}")
            reconnect.append((name, pin, ("clock", *peers)))
            continue
        reconnect.append((name, pin, source_of(net)))

    # Write the patch for the layout script
    def tcl_source(source):
        return "{" + " ".join("{" + word + "}" for word in source) + "}"

    with open(args.output, "w") as handle:
        handle.write("# Netlist patch, generated by scripts/eco_patch.py\n")
        handle.write(f"set eco_new_boundaries {{{' '.join('{' + n + ' ' + patched.instances[n]['master'] + '}' for n in added_boundaries)}}}\n")
        handle.write(f"set eco_removed_boundaries {{{' '.join('{' + n + '}' for n in removed_boundaries)}}}\n")
        all_nets = list(new_nets.values()) + list(inverted.values())
        handle.write("set eco_new_nets {" + " ".join(sorted(all_nets, key=lambda n: int(n.rsplit('_', 1)[1]))) + "}\n")
        handle.write("set eco_new_cells {\n")
        for cell_name in sorted(new_cells, key=lambda n: int(n.rsplit("_", 1)[1])):
            cell = new_cells[cell_name]
            pins = " ".join(f"{pin} {tcl_source(source)}" for pin, source in sorted(cell["pins"].items()))
            handle.write(f"    {{{cell_name} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for name, pin, source in reconnect:
            handle.write(f"    {{{{{name}}} {pin} {tcl_source(source)}}}\n")
        handle.write("}\n")

    # Summary
    lines = [
        f"layout netlist: {args.layout}",
        f"patched netlist: {args.patched}",
        f"changed endpoints: {len(changed)}",
    ]
    for name, pin in changed:
        lines.append(f"  {name}/{pin}")
    lines.append(f"new boundary cells: {len(added_boundaries)}")
    lines.extend(f"  {n} {patched.instances[n]['master']}" for n in added_boundaries)
    lines.append(f"removed boundary cells: {len(removed_boundaries)}")
    lines.extend(f"  {n}" for n in removed_boundaries)
    lines.append(f"new gates: {len(new_cells)}")
    for cell_name in sorted(new_cells, key=lambda n: int(n.rsplit("_", 1)[1])):
        cell = new_cells[cell_name]
        lines.append(f"  {cell_name} {cell['master']} (patched netlist {cell['from']})")
    lines.append(f"nets taken from the layout: {len(reused)}, of them inverted: {len(inverted)}")
    lines.append("constant inputs: " + (", ".join(f"{v} x{n}" for v, n in sorted(constants.items())) or "none"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + len(changed)]))
    print(f"eco_patch: {len(new_cells)} new gates, {len(reused)} nets taken from the layout, wrote {args.output}")


if __name__ == "__main__":
    main()
