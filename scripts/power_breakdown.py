#!/usr/bin/env python3
"""Power of a sign-off run by kind and by clock domain."""

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE = 0.001
REPRODUCTION_TOLERANCE = 0.005
CLOCK_MUX = re.compile(r"^u_core/u_clock_reset/u_(\w+)_mux/u_cell$")
SYNCHRONIZER = re.compile(r"(^|/)u_\w*sync\w*(/|$)")
REGISTER_CELL = re.compile(r"^sg13g2_\w*df\w*$")

# Name the cells that the layout adds as scripts/added_cells.tcl does
ADDED_KINDS = [
    (r"^hold\d+$", "hold cell"),
    (r"^(fanout|max_cap|load_slew|wire|max_length)\d+$", "repair, slew, capacitance and fanout"),
    (r"^(rebuffer|split)\d+$", "repair, rebuffering"),
    (r"^(clone|remap)\d+$", "repair, setup restructuring"),
    (r"^scan_enable_buffer_\d+$", "scan enable tree buffer"),
    (r"^held_\w+_buffer\d*$", "held test input buffer"),
    (r"^held_net_buffer_\d+", "held net buffer"),
    (r"^clock_divider_data", "clock divider data delay cell"),
    (r"^clock_tap_\w+_clk(_delay)?\d*$", "test clock tap into a clock mux"),
    (r"^(clock_|clkbuf_)", "clock-named cell off the tree"),
    (r"^eco_cell_\d+$", "functional ECO cell"),
]

PHYSICAL_KINDS = [
    (r"^sg13g2_fill_", "row filler"),
    (r"^sg13g2_decap_", "decap"),
    (r"^sg13g2_antenna", "antenna diode"),
    (r"(welltap|tapcell)", "tap cell"),
    (r"^sg13g2_Filler", "pad filler"),
    (r"^sg13g2_Corner", "pad corner"),
    (r"^bondpad_", "bond pad"),
]

PAD_KINDS = [
    (r"^sg13g2_IOPadIn$", "input pads"),
    (r"^sg13g2_IOPadOut\d+mA$", "output pads"),
    (r"^sg13g2_IOPad(IO)?V(dd|ss)$", "supply pads"),
]

SUMMARY_ROWS = [
    ("pads", "pads"),
    ("sram", "SRAMs"),
    ("clock tree", "clock tree cells"),
    ("clock mux", "clock muxes"),
    ("clock gate", "clock gates"),
    ("register clock", "registers, clock pin part"),
    ("register data", "registers, data part"),
    ("logic", "logic"),
    ("added", "repair and hold cells (added by the layout)"),
    ("physical", "physical cells (fill, decap, antenna, pad filler, bond pads)"),
]

faults = []


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def fault(text):
    faults.append(text)
    print(f"power_breakdown: FAIL: {text}", flush=True)


def stop(text):
    fault(text)
    sys.exit(1)


def milliwatts(watts):
    return watts * 1e3


def check_sum(label, value_mw, figure_name, figure_mw):
    """Compare a table's total with the sign-off figure it splits."""
    if figure_mw is None:
        fault(f"report.json has no figure {figure_name} to check {label} against")
        return f"not checked, no {figure_name}"
    difference = value_mw - figure_mw
    if abs(difference) > TOLERANCE * max(abs(figure_mw), 1e-12):
        fault(f"{label} come to {value_mw:.6f} mW, but the sign-off's {figure_name} is {figure_mw:.6f} mW "
              f"({difference:+.6f} mW, more than {TOLERANCE:.1%} apart)")
        return f"FAILS against {figure_name} {figure_mw:.3f}"
    return f"closes on {figure_name} {figure_mw:.3f}"


def require(path):
    if not os.path.isfile(path):
        stop(f"missing input file {path}")
    return path


def read_table(path):
    rows = []
    header = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def read_power(path):
    power = collections.OrderedDict()
    for row in read_table(path):
        name = row["instance"].replace("\\", "")
        power[name] = {
            "cell": row["cell"],
            "internal": float(row["internal_w"]),
            "switching": float(row["switching_w"]),
            "leakage": float(row["leakage_w"]),
            "total": float(row["total_w"]),
        }
    return power


def read_power_script(path, signoff_dir):
    """Liberty files that the sign-off power script reads, moved into this folder."""
    with open(path) as channel:
        text = channel.read()
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        stop(f"{path} names no Liberty files (::so::libs)")
    recorded_dir = os.path.dirname(here.group(1))
    paths = []
    for path_text in re.findall(r'"([^"]*)"', libs.group(1)):
        if path_text.startswith(recorded_dir + "/"):
            path_text = signoff_dir + path_text[len(recorded_dir):]
        paths.append(path_text)
    return paths


def read_liberty(paths):
    """Pin directions, clock pins and functions of every cell."""
    cells = {}
    group_pattern = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute_pattern = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    for path in paths:
        with open(require(path)) as channel:
            text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            stripped = line.strip()
            group = group_pattern.match(stripped)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "clock_pins": set(), "pad_pins": set(), "functions": {},
                            "flip_flop": False, "latch": False, "clock_gate": False}
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "ff_bank"):
                    cell["flip_flop"] = True
                elif cell is not None and kind in ("latch", "latch_bank"):
                    cell["latch"] = True
                elif cell is not None and kind in ("pin", "bus"):
                    cell["pins"].setdefault(re.sub(r"\[.*", "", name), "")
            attribute = attribute_pattern.match(stripped)
            if attribute and cell is not None:
                key, value = attribute.groups()
                pins = [name for kind, name in stack if kind in ("pin", "bus")]
                if key == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif pins:
                    pin = re.sub(r"\[.*", "", pins[-1])
                    if key == "direction":
                        cell["pins"][pin] = value.strip()
                    elif key == "clock" and value == "true":
                        cell["clock_pins"].add(pin)
                    elif key == "is_pad" and value == "true":
                        cell["pad_pins"].add(pin)
                    elif key == "function":
                        cell["functions"][pin] = value.replace(" ", "")
            for _ in range(stripped.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(stripped.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    return cells


def read_netlist(path):
    """Instances of a flat netlist, each with its cell and the nets on its pins."""
    with open(path) as channel:
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]",
                            channel.read())
    instances = {}
    ports = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            index += 1
            continue
        if token == "assign":
            stop(f"{path} holds an assign statement, which this reader does not follow")
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            names = []
            position = index + 1
            while position < end:
                if tokens[position] == "[":
                    position = tokens.index("]", position) + 1
                    continue
                if tokens[position] != ",":
                    names.append(tokens[position].lstrip("\\"))
                position += 1
            if token != "wire":
                for name in names:
                    ports[name] = token
            index = end + 1
            continue

        # Read one instance
        cell = token
        name = tokens[index + 1].lstrip("\\")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            nets = []
            while tokens[index] != ")":
                if tokens[index] not in ("{", "}", ","):
                    nets.append(tokens[index].lstrip("\\"))
                index += 1
            index += 1
            pins[pin] = nets
        index += 2
        instances[name] = (cell, pins)
    return instances, ports


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as channel:
        for line in channel:
            match = pattern.match(line)
            if match:
                name, rate, duty = match.groups()
                activity[name.replace("\\", "")] = (float(rate), float(duty))
    return activity


def read_clock_group(path):
    """Instances that sign-off counts as clock power."""
    names = set()
    with open(path) as channel:
        for line in channel:
            if line.startswith("GROUP clock "):
                names.add(line[len("GROUP clock "):].strip())
    return names


def match_kind(rules, text):
    for pattern, kind in rules:
        if re.search(pattern, text):
            return kind
    return None


class Design:
    """Connectivity of the final netlist, read against the Liberty pins."""

    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                continue
            for pin, nets in pins.items():
                direction = library["pins"].get(pin, "")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    elif direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
        self.buffer_memo = {}
        self.tree_memo = {}
        self.net_memo = {}

    def cell_of(self, name):
        return self.instances[name][0]

    def library(self, name):
        return self.cells.get(self.cell_of(name))

    def output_nets(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]
        return [net for pin, nets in pins.items() if library["pins"].get(pin) == "output" for net in nets]

    def buffer_input(self, name):
        library = self.library(name)
        return next(pin for pin, direction in library["pins"].items() if direction == "input")

    def input_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def is_buffer(self, name):
        """Buffer, inverter or delay cell: one input, one output that is it or its inverse."""
        cell = self.cell_of(name)
        if cell not in self.buffer_memo:
            library = self.cells.get(cell)
            answer = False
            if library is not None and not library["pad_pins"]:
                inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
                outputs = [pin for pin, direction in library["pins"].items() if direction == "output"]
                if len(inputs) == 1 and len(outputs) == 1:
                    function = library["functions"].get(outputs[0], "").replace("(", "").replace(")", "")
                    answer = function in (inputs[0], "!" + inputs[0])
            self.buffer_memo[cell] = answer
        return self.buffer_memo[cell]

    def is_clock_mux(self, name):
        return CLOCK_MUX.match(name) is not None

    def is_register(self, name):
        library = self.library(name)
        return bool(REGISTER_CELL.match(self.cell_of(name)) and library and library["flip_flop"])

    def is_gate(self, name):
        library = self.library(name)
        return bool(library and library["clock_gate"])

    def is_sram(self, name):
        return self.cell_of(name).startswith("RM_IHPSG13_")

    def is_sink(self, name, pin):
        """Register clock pin, clock gate CLK pin or SRAM A_CLK pin."""
        if self.is_register(name):
            return pin in self.library(name)["clock_pins"]
        if self.is_gate(name):
            return pin == "CLK"
        if self.is_sram(name):
            return pin == "A_CLK"
        return False

    def is_tree_cell(self, name):
        """Buffer whose output reaches a clock sink through buffers alone."""
        if name in self.tree_memo:
            return self.tree_memo[name]
        self.tree_memo[name] = False
        answer = False
        if self.is_buffer(name):
            for net in self.output_nets(name):
                for load, pin in self.loads.get(net, []):
                    if self.is_sink(load, pin) or self.is_tree_cell(load):
                        answer = True
        self.tree_memo[name] = answer
        return answer

    def clock_source(self, net):
        """Tree, nearest clock gate and tree cells above a clock net."""
        if net in self.net_memo:
            return self.net_memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            source = (net if net in self.ports else f"undriven net {net}", None, 0)
        else:
            name, _pin = driver
            cell = self.cell_of(name)
            library = self.cells[cell]
            if self.is_tree_cell(name):
                tree, gate, level = self.clock_source(self.input_net(name, self.buffer_input(name)))
                source = (tree, gate, level + 1)
            elif self.is_gate(name):
                tree, _gate, _level = self.clock_source(self.input_net(name, "CLK"))
                source = (tree, name, 0)
            elif self.is_clock_mux(name):
                source = (CLOCK_MUX.match(name).group(1), None, 0)
            elif library["pad_pins"]:
                pad_nets = [nets[0] for pad_pin, nets in self.instances[name][1].items()
                            if pad_pin in library["pad_pins"] and nets]
                source = (pad_nets[0] if pad_nets else name, None, 0)
            elif self.is_register(name):
                source = (f"divided by {name}", None, 0)
            else:
                source = (f"from {name} ({cell})", None, 0)
        self.net_memo[net] = source
        return source

    def cell_source(self, name, pin):
        net = self.input_net(name, pin)
        return self.clock_source(net) if net else ("unconnected", None, 0)

    def drives_clock(self, name):
        """Register whose output reaches a clock mux or a clock sink through buffers."""
        pending = list(self.output_nets(name))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.is_sink(load, pin) or (self.is_clock_mux(load) and pin in ("A0", "A1")):
                    return True
                if self.is_buffer(load):
                    pending.extend(self.output_nets(load))
        return False


def classify(name, cell, design, cells):
    """Class and kind of one instance of the power report."""
    pad = match_kind(PAD_KINDS, cell)
    if pad:
        return "pads", pad
    if cell.startswith("sg13g2_IOPad"):
        return None, "pad of no known direction"
    physical = match_kind(PHYSICAL_KINDS, cell)
    if physical:
        return "physical", physical
    library = cells.get(cell)
    if library is None:
        return None, "cell in no Liberty file"
    if name not in design.instances:
        return None, "not in the final netlist"
    if design.is_sram(name):
        return "sram", cell
    if library["clock_gate"]:
        return "clock gate", cell
    if REGISTER_CELL.match(cell) and library["flip_flop"]:
        return "register", cell
    if design.is_clock_mux(name):
        return "clock mux", cell
    if design.is_tree_cell(name):
        return "clock tree", cell
    combinational = (not library["flip_flop"] and not library["latch"] and library["functions"]
                     and all(library["functions"].get(pin) for pin, direction in library["pins"].items()
                             if direction == "output"))
    if combinational and "/" not in name:
        kind = match_kind(ADDED_KINDS, name)
        if kind:
            if cell.startswith("sg13g2_dlygate") and not kind.startswith("hold"):
                kind = "hold cell, resized repair buffer" if kind.startswith("repair") else kind
            return "added", kind
    if combinational and cell.startswith("sg13g2_dlygate"):
        return "added", "hold cell, resized synthesized buffer"
    if combinational:
        return "logic", "tie cell" if cell.startswith("sg13g2_tie") else cell
    return None, "no class for this cell"


def rtl_name(name):
    """Register name as written in the RTL, without bit indices or the synthesis suffix."""
    base = name.split("$_")[0]
    path, _, leaf = base.rpartition("/")
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    leaf = re.sub(r"\[\d+\]", "[*]", leaf)
    return f"{path}/{leaf}" if path else leaf


def register_reason(name, design):
    if design.drives_clock(name):
        return "clock divider"
    if SYNCHRONIZER.search(name.split("$_")[0]):
        return "synchronizer stage"
    if "$_DFFE" in name:
        return "holds its value in some cycles (enable register), no gate"
    if "$_DFF" in name:
        return "loads every cycle"
    return "named without a synthesis suffix"


def write_tsv(path, source, header, rows):
    with open(path, "w") as channel:
        channel.write(f"# written by scripts/power_breakdown.py from {source}\n")
        channel.write("\t".join(header) + "\n")
        for row in rows:
            channel.write("\t".join(f"{value:.6f}" if isinstance(value, float) else str(value)
                                    for value in row) + "\n")


def format_table(header, rows, widths):
    lines = []
    for row in [header] + rows:
        cells = []
        for value, width in zip(row, widths):
            if isinstance(value, float):
                cells.append(f"{value:>{abs(width)}.3f}")
            elif width < 0:
                cells.append(f"{str(value):<{-width}}")
            else:
                cells.append(f"{str(value):>{width}}")
        lines.append("  ".join(cells).rstrip())
    return lines


class Breakdown:
    """Power of one sign-off run, its instance classes and its report."""

    def __init__(self, signoff_dir, output_dir, top):
        self.signoff_dir = signoff_dir
        self.output_dir = output_dir
        self.top = top
        self.lines = []
        self.split = None
        self.reproduction = "not run (--no-split)"

    def read(self):
        say(f"reading {self.signoff_dir}")
        report_file = require(os.path.join(self.signoff_dir, "report.json"))
        self.power_file = require(os.path.join(self.signoff_dir, "power", "instances.tsv"))
        script_file = require(os.path.join(self.signoff_dir, "power", "power.tcl"))
        clocks_file = require(os.path.join(self.signoff_dir, "power", "clocks.log"))
        self.activity_file = require(os.path.join(self.signoff_dir, "activity", "activity.tcl"))
        netlist_file = require(os.path.join(self.signoff_dir, "layout", "final.v"))
        with open(report_file) as channel:
            self.figures = json.load(channel).get("figures", {})
        self.power_mw = self.figures.get("power_mw")
        if self.power_mw is None:
            stop(f"{report_file} has no figure power_mw")
        self.power = read_power(self.power_file)
        self.instance_total = milliwatts(sum(row["total"] for row in self.power.values()))
        say(f"{len(self.power)} instances in {self.power_file}, {self.instance_total:.3f} mW")
        self.cells = read_liberty(read_power_script(script_file, self.signoff_dir))
        say(f"{len(self.cells)} cells in the Liberty files of {script_file}")
        instances, ports = read_netlist(netlist_file)
        self.design = Design(instances, ports, self.cells)
        say(f"{len(instances)} instances and {len(ports)} ports in {netlist_file}")
        self.activity = read_activity(self.activity_file)
        say(f"{len(self.activity)} pin activities in {self.activity_file}")
        self.clock_group = read_clock_group(clocks_file)
        say(f"{len(self.clock_group)} instances in the sign-off's clock group ({clocks_file})")
        check_sum("the instances of power/instances.tsv", self.instance_total, "power_mw", self.power_mw)

    def classify(self):
        say("classifying the instances")
        self.classes = {}
        unclassified = []
        for name, row in self.power.items():
            group, kind = classify(name, row["cell"], self.design, self.cells)
            if group is None:
                unclassified.append((name, row["cell"], kind))
            else:
                self.classes[name] = (group, kind)
        for name, cell, reason in unclassified[:20]:
            fault(f"no class takes instance {name} (cell {cell}, {reason})")
        if unclassified:
            fault(f"instances of no known class: {len(unclassified)}")
        missing = [name for name in self.design.instances if name not in self.power]
        for name in missing[:10]:
            fault(f"instance {name} of the netlist has no power in {self.power_file}")
        counts = collections.Counter(group for group, _kind in self.classes.values())
        say("classes: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))
        self.registers = self.members("register")

    def members(self, group):
        return [name for name, (member_group, _kind) in self.classes.items() if member_group == group]

    def total_of(self, names):
        return milliwatts(sum(self.power[name]["total"] for name in names))

    def read_split(self, split_dir):
        """Clock pin part of each register from the timer's two passes."""
        workload = read_power(require(os.path.join(split_dir, "power_workload.tsv")))
        clock_only = read_power(require(os.path.join(split_dir, "power_clock_only.tsv")))
        timer_total = milliwatts(sum(row["total"] for row in workload.values()))
        worst = max(abs(workload.get(name, {"total": 0.0})["total"] - row["total"])
                    for name, row in self.power.items())
        register_timer = milliwatts(sum(workload.get(name, {"total": 0.0})["total"] for name in self.registers))
        register_signoff = self.total_of(self.registers)
        for label, timer, signoff in (("all instances", timer_total, self.instance_total),
                                      ("the registers", register_timer, register_signoff)):
            if abs(timer - signoff) > REPRODUCTION_TOLERANCE * signoff:
                fault(f"the timer's workload pass gives {timer:.4f} mW for {label}, sign-off {signoff:.4f} mW "
                      f"(more than {REPRODUCTION_TOLERANCE:.1%} apart)")
        absent = [name for name in self.registers if name not in clock_only]
        if absent:
            fault(f"{len(absent)} registers missing from the timer's clock-only pass, first {absent[0]}")
        self.reproduction = (f"the workload pass gives {timer_total:.4f} mW against {self.instance_total:.4f} mW "
                             f"in instances.tsv and {register_timer:.4f} mW against {register_signoff:.4f} mW "
                             f"for the registers, with at most {worst * 1e6:.4f} uW apart on one instance")
        say(f"timer check: {self.reproduction}")
        self.split = {name: milliwatts(clock_only[name]["total"]) if name in clock_only else 0.0
                      for name in self.registers}

    def trace_clocks(self):
        """Tree, nearest gate and level of every clock cell, register and SRAM."""
        say("tracing the clock trees")
        design = self.design
        self.tree_cells = self.members("clock tree")
        self.gates = self.members("clock gate")
        self.muxes = self.members("clock mux")
        self.srams = sorted(self.members("sram"))
        self.placement = {}
        for name in self.tree_cells:
            tree, gate, level = design.cell_source(name, design.buffer_input(name))
            self.placement[name] = (tree, gate, level + 1)
        for name in self.gates + self.registers:
            self.placement[name] = design.cell_source(name, "CLK")
        for name in self.srams:
            self.placement[name] = design.cell_source(name, "A_CLK")
        for name in self.muxes:
            self.placement[name] = (CLOCK_MUX.match(name).group(1), None, 0)
        self.gate_registers = collections.Counter(
            self.placement[name][1] for name in self.registers if self.placement[name][1])
        self.gate_srams = collections.Counter(
            self.placement[name][1] for name in self.srams if self.placement[name][1])
        self.below_gate = collections.defaultdict(float)
        for name in self.tree_cells:
            if self.placement[name][1]:
                self.below_gate[self.placement[name][1]] += self.total_of([name])

    def table(self, file_name, header, rows, widths, shown=None):
        write_tsv(os.path.join(self.output_dir, file_name), self.signoff_dir, header, rows)
        self.lines.extend(format_table(header, rows if shown is None else shown, widths))

    def header(self):
        self.lines.append(f"Power of {self.signoff_dir} by kind and by clock domain, in mW")
        self.lines.append("Written by scripts/power_breakdown.py" +
                          (" with scripts/power_breakdown.tcl." if self.split is not None else "."))
        self.lines.append(f"Sign-off: power_mw {self.power_mw:.3f} on a workload of "
                          f"{self.figures.get('workload_ns', 0.0) / 1e3:.1f} us, "
                          f"{len(self.power)} instances in power/instances.tsv.")
        if self.split is not None:
            self.lines.append(
                "Method: the timer read the sign-off's libraries, database, SPEF, port loads and activity and "
                "gave the power of every instance twice, once as sign-off does and once with the D, SCD, SCE, "
                "RESET_B, Q and Q_N pins of every register at no toggles but their own duty, and the register "
                "power left in the second pass is its clock pin's part, the rest its data part.")
            self.lines.append(f"Timer check: {self.reproduction}.")
        else:
            self.lines.append("Method: the register split was not run (--no-split), so registers are given whole.")
        self.lines.append("A clock tree cell is a buffer, inverter or delay cell whose output reaches a register "
                          "clock pin, a clock gate CLK pin or an SRAM A_CLK pin through such cells alone.")

    def pads(self):
        say("part 1, pads")
        pads = self.members("pads")
        rows = []
        for kind in ("input pads", "output pads", "supply pads"):
            names = [name for name in pads if self.classes[name][1] == kind]
            rows.append((kind, len(names), self.total_of(names)))
        pad_total = self.total_of(pads)
        check = check_sum("the pads", pad_total, "pad_power_mw", self.figures.get("pad_power_mw"))
        rows.append(("pads, total", len(pads), pad_total))
        rows.append(("core (power_mw less the pads)", len(self.power) - len(pads), self.power_mw - pad_total))
        rows.append(("total", len(self.power), self.power_mw))
        self.lines += ["", "1. Pads and core", ""]
        self.table("pads.tsv", ("part", "instances", "power_mw"), rows, (-32, 9, 10))
        self.lines.append(f"Pads {check}.")

    def sram_table(self):
        say("part 2, SRAMs")
        rows = []
        for name in self.srams:
            row = self.power[name]
            tree, gate, _level = self.placement[name]
            rows.append((name, row["cell"], tree + (f", gate {gate}" if gate else ""),
                         milliwatts(row["internal"]), milliwatts(row["switching"]), milliwatts(row["leakage"]),
                         milliwatts(row["total"])))
        total = self.total_of(self.srams)
        check = check_sum("the SRAMs", total, "macro_power_mw", self.figures.get("macro_power_mw"))
        self.lines += ["", "2. SRAMs", ""]
        self.table("srams.tsv", ("instance", "macro", "clock", "internal_mw", "switching_mw", "leakage_mw",
                                 "power_mw"), rows, (-54, -33, -10, 11, 12, 10, 9))
        self.lines.append(f"SRAMs: {len(self.srams)} macros, {total:.3f} mW, {check}.")

    def clock_trees(self):
        say("part 3, clock trees")
        levels = collections.defaultdict(lambda: [0, 0.0])
        for name in self.tree_cells + self.muxes:
            tree, gate, level = self.placement[name]
            key = (tree, "clock gates" if gate else "root", level, self.classes[name][1])
            levels[key][0] += 1
            levels[key][1] += self.total_of([name])
        tree_power = collections.defaultdict(float)
        for key, (_count, watts) in levels.items():
            tree_power[key[0]] += watts
        trees = sorted(tree_power, key=lambda tree: -tree_power[tree])

        # Count cells by tree
        rows = []
        for tree in trees:
            def in_tree(names):
                return [name for name in names if self.placement[name][0] == tree]
            rows.append((tree, len(in_tree(self.tree_cells)), self.total_of(in_tree(self.tree_cells)),
                         len(in_tree(self.muxes)), self.total_of(in_tree(self.muxes)), len(in_tree(self.gates)),
                         len(in_tree(self.registers))))
        rows.append(("total", len(self.tree_cells), self.total_of(self.tree_cells), len(self.muxes),
                     self.total_of(self.muxes), len(self.gates), len(self.registers)))
        self.lines += ["", "3. Clock trees", ""]
        self.lines.append("Roots are the ref_clk pad and the clock muxes u_core/u_clock_reset/u_*_clk_mux/u_cell, "
                          "which are level 0 of their trees. The tx_clk mux takes ref_clk divided by two in "
                          "u_core/u_clock_reset/tx_div_q. Cells below a clock gate count under the gate's own "
                          "tree, with levels from the gate output.")
        self.lines.append("")
        self.table("clock_trees.tsv", ("tree", "tree_cells", "tree_mw", "muxes", "mux_mw", "gates", "registers"),
                   rows, (-12, 10, 9, 6, 8, 6, 9))

        # Count cells by level
        rows = [(*key, count, watts) for key, (count, watts) in
                sorted(levels.items(), key=lambda item: (trees.index(item[0][0]), item[0][1] != "root",
                                                         item[0][2], item[0][3]))]
        self.lines.append("")
        self.table("clock_tree.tsv", ("tree", "below", "level", "cell", "cells", "power_mw"), rows,
                   (-12, -12, 5, -22, 6, 9))
        taps = [name for name, (group, kind) in self.classes.items()
                if group == "added" and kind == "test clock tap into a clock mux"]
        others = [name for name, (group, kind) in self.classes.items()
                  if group == "added" and kind == "clock-named cell off the tree"]
        if taps:
            self.lines.append(f"The {len(taps)} test clock taps ({self.total_of(taps):.3f} mW) feed only the test "
                              f"inputs of the clock muxes, so they are not tree cells and count with the cells "
                              f"added by the layout.")
        if others:
            self.lines.append(f"Other clock-named cells off the tree: {len(others)} "
                              f"({self.total_of(others):.3f} mW), first {sorted(others)[0]}.")
        self.clock_group_table()

    def clock_group_table(self):
        """Sign-off's clock power by the classes of this breakdown."""
        totals = collections.defaultdict(lambda: [0, 0.0])
        names = collections.defaultdict(list)
        for name in sorted(self.clock_group):
            if name not in self.classes:
                fault(f"instance {name} of the sign-off's clock group has no class")
                continue
            group, kind = self.classes[name]
            if group == "pads":
                continue
            label = group if group != "added" else f"added, {kind}"
            totals[label][0] += 1
            totals[label][1] += self.total_of([name])
            names[label].append(name)
        rows = []
        for label, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][1]):
            # Name the few odd members
            if count <= 3 and label not in ("clock mux", "clock gate", "clock tree"):
                label += " (" + ", ".join(names[label]) + ")"
            rows.append((label, count, watts))
        total = sum(row[2] for row in rows)
        check = check_sum("the instances of the sign-off's clock group less its pads", total, "clock_power_mw",
                          self.figures.get("clock_power_mw"))
        rows.append(("total", sum(row[1] for row in rows), total))
        self.lines.append("")
        self.lines.append("Sign-off's clock_power_mw (instances with a clock on an output, pads left out) by class:")
        self.table("clock_group.tsv", ("class", "cells", "power_mw"), rows, (-80, 6, 9))
        self.lines.append(f"Clock group {check}.")

    def clock_gates(self):
        say("part 4, clock gates")
        rows = []
        for name in self.gates:
            tree, upper_gate, level = self.placement[name]
            key = name.replace("/", ".") + ".GATE"
            if key in self.activity:
                rate, duty = self.activity[key]
            else:
                fault(f"no activity for the GATE pin of clock gate {name} ({key}) in {self.activity_file}")
                rate = duty = "missing"
            rows.append((name, tree + (f" under {upper_gate}" if upper_gate else ""), level,
                         self.total_of([name]), self.below_gate.get(name, 0.0), self.gate_registers.get(name, 0),
                         self.gate_srams.get(name, 0), duty, rate))
        rows.sort(key=lambda row: -row[3])
        shown = [row[:7] + (row[7] if isinstance(row[7], str) else f"{row[7]:.4f}",) for row in rows]
        self.lines += ["", "4. Clock gates", ""]
        self.lines.append(f"{len(self.gates)} gates draw {self.total_of(self.gates):.3f} mW, with "
                          f"{sum(self.gate_registers.values())} registers and {sum(self.gate_srams.values())} "
                          f"SRAMs below them. The depth is the gate's level in its tree, below_mw the power of "
                          f"the tree cells between the gate and its registers, and the enable duty that of the "
                          f"GATE pin in the workload.")
        self.lines.append("")
        self.table("clock_gates.tsv", ("gate", "tree", "depth", "power_mw", "below_mw", "registers", "srams",
                                       "enable_duty", "enable_toggles_per_s"),
                   rows, (-68, -8, 5, 8, 8, 9, 5, 11), shown)

    def register_domains(self):
        say("part 5, registers")
        domains = {}
        for name in self.registers:
            tree, gate, _level = self.placement[name]
            entry = domains.setdefault(tree, {"count": 0, "gated": 0, "power": 0.0, "clock": 0.0})
            entry["count"] += 1
            entry["gated"] += gate is not None
            entry["power"] += self.total_of([name])
            if self.split is not None:
                entry["clock"] += self.split[name]
        total = self.total_of(self.registers)
        self.clock_part = sum(entry["clock"] for entry in domains.values())
        rows = []
        for tree, entry in sorted(domains.items(), key=lambda item: -item[1]["power"]):
            rows.append((tree, entry["count"], entry["gated"], entry["power"], entry["clock"],
                         entry["power"] - entry["clock"]))
        rows.append(("total", len(self.registers), sum(entry["gated"] for entry in domains.values()), total,
                     self.clock_part, total - self.clock_part))
        if self.split is None:
            rows = [row[:4] + ("-", "-") for row in rows]
        check = check_sum("the registers", total, "sequential_power_mw", self.figures.get("sequential_power_mw"))
        self.lines += ["", "5. Registers by clock domain", ""]
        self.table("registers.tsv", ("domain", "registers", "on_gates", "power_mw", "clock_pin_mw", "data_mw"),
                   rows, (-12, 9, 8, 9, 12, 8))
        self.lines.append(f"Registers {check}.")
        if self.split is not None:
            above = [name for name in self.registers
                     if self.split[name] > self.total_of([name]) * (1 + 1e-6) + 1e-12]
            if above:
                self.lines.append(f"{len(above)} registers draw more in the clock-only pass than in the workload, "
                                  f"first {above[0]}.")

    def ungated_registers(self):
        say("part 6, registers on no clock gate")
        groups = {}
        for name in self.registers:
            tree, gate, _level = self.placement[name]
            if gate:
                continue
            entry = groups.setdefault((rtl_name(name), tree, register_reason(name, self.design)), [0, 0.0])
            entry[0] += 1
            entry[1] += self.total_of([name])
        rows = [(key[0], key[1], count, watts, key[2])
                for key, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1])]
        reasons = collections.defaultdict(lambda: [0, 0.0])
        for row in rows:
            reasons[(row[1], row[4])][0] += row[2]
            reasons[(row[1], row[4])][1] += row[3]
        reason_rows = [(domain, reason, count, watts) for (domain, reason), (count, watts)
                       in sorted(reasons.items(), key=lambda item: -item[1][1])]
        self.lines += ["", "6. Registers on no clock gate", ""]
        self.lines.append(f"{sum(row[2] for row in rows)} registers in {len(rows)} RTL registers draw "
                          f"{sum(row[3] for row in rows):.3f} mW.")
        self.lines.append("")
        self.table("ungated_reasons.tsv", ("domain", "reason", "bits", "power_mw"), reason_rows, (-10, -60, 6, 9))
        self.lines.append("")
        self.table("ungated_registers.tsv", ("register", "domain", "bits", "power_mw", "reason"), rows,
                   (-76, -10, 5, 9, -40), rows[:self.top])
        if len(rows) > self.top:
            self.lines.append(f"... {len(rows) - self.top} more in ungated_registers.tsv")

    def other_cells(self):
        say("part 7, logic, added and physical cells")
        rows = []
        for group, label in (("logic", "logic"), ("added", "added by the layout"), ("physical", "physical")):
            kinds = collections.defaultdict(lambda: [0, 0.0])
            for name in self.members(group):
                kinds[self.classes[name][1]][0] += 1
                kinds[self.classes[name][1]][1] += self.total_of([name])
            for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1]):
                rows.append((label, kind, count, watts))
        header = ("class", "kind", "cells", "power_mw")
        write_tsv(os.path.join(self.output_dir, "other_cells.tsv"), self.signoff_dir, header, rows)
        self.lines += ["", "7. Logic, cells added by the layout, physical cells"]
        for label in ("logic", "added by the layout", "physical"):
            part = [row for row in rows if row[0] == label]
            shown = part[:15]
            if len(part) > 15:
                rest = part[15:]
                shown.append((label, f"{len(rest)} other kinds", sum(row[2] for row in rest),
                              sum(row[3] for row in rest)))
            shown.append((label, "total", sum(row[2] for row in part), sum(row[3] for row in part)))
            self.lines.append("")
            self.lines += format_table(header, shown, (-20, -40, 6, 9))

    def summary(self):
        say("part 8, summary")
        rows = []
        for group, label in SUMMARY_ROWS:
            if group == "register clock":
                if self.split is None:
                    rows.append(("registers (not split)", len(self.registers), self.total_of(self.registers)))
                else:
                    rows.append((label, len(self.registers), self.clock_part))
            elif group == "register data":
                if self.split is not None:
                    rows.append((label, "", self.total_of(self.registers) - self.clock_part))
            else:
                names = self.members(group)
                rows.append((label, len(names), self.total_of(names)))
        total = sum(row[2] for row in rows)
        check = check_sum("the rows of the summary", total, "power_mw", self.power_mw)
        rows.append(("total", len(self.classes), total))
        self.lines += ["", "8. Summary", ""]
        self.table("summary.tsv", ("part", "cells", "power_mw"), rows, (-62, 6, 9))
        self.lines.append(f"Summary {check}.")

    def write(self):
        rows = []
        for name, (group, kind) in self.classes.items():
            tree, gate, level = self.placement.get(name, ("", None, ""))
            rows.append((name, self.power[name]["cell"], group, kind, tree, gate or "", level,
                         self.total_of([name])))
        write_tsv(os.path.join(self.output_dir, "classes.tsv"), self.signoff_dir,
                  ("instance", "cell", "class", "kind", "tree", "gate", "level", "power_mw"), rows)
        self.lines.append("")
        self.lines.append(f"Faults: {len(faults)}, listed in the run's log." if faults else
                          "Every instance has a class and every sum closes.")
        report = os.path.join(self.output_dir, "report.txt")
        with open(report, "w") as channel:
            channel.write("\n".join(self.lines) + "\n")
        say(f"report written to {report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--output", required=True, help="folder of the report and its tables")
    parser.add_argument("--split", help="folder of the timer's two passes (scripts/power_breakdown.tcl)")
    parser.add_argument("--no-split", action="store_true",
                        help="leave out the register split, for a run without a database")
    parser.add_argument("--top", type=int, default=40, help="rows of the long tables in the text report")
    arguments = parser.parse_args()
    if bool(arguments.split) == arguments.no_split:
        parser.error("give either --split FOLDER or --no-split")

    # Raise the recursion limit, because the tree search takes one call per
    # buffer of a chain and repair chains can be long
    sys.setrecursionlimit(20000)

    os.makedirs(arguments.output, exist_ok=True)
    breakdown = Breakdown(os.path.abspath(arguments.signoff), arguments.output, arguments.top)
    breakdown.read()
    breakdown.classify()
    if arguments.split:
        breakdown.read_split(arguments.split)
    breakdown.trace_clocks()

    # Report the parts
    breakdown.header()
    breakdown.pads()
    breakdown.sram_table()
    breakdown.clock_trees()
    breakdown.clock_gates()
    breakdown.register_domains()
    breakdown.ungated_registers()
    breakdown.other_cells()
    breakdown.summary()
    breakdown.write()

    if faults:
        say(f"{len(faults)} faults, see above")
        sys.exit(1)
    say("every instance has a class and every sum closes")


if __name__ == "__main__":
    main()
