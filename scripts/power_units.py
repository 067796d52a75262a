#!/usr/bin/env python3
"""Power outside the macros by unit and by part, from a sign-off power run."""
import argparse
import csv
import gzip
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
MACRO = re.compile(r"^fakeram")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LEVELS = ["trunk", "branch", "clock gate", "gated branch", "gated leaf", "leaf", "macro buffer"]
OTHER_KINDS = ["hold buffer", "scan enable tree", "scan port buffer", "port buffer", "spare", "fill and tap"]
REPORT_GROUPS = ["clock", "sequential", "combinational"]

SUBGROUPS = {
    "u_row": [
        ("lane products", r"\.lane\[\d+\]\.u_lane\.product\["),
        ("lane accumulators", r"\.lane\[\d+\]\.u_lane\.accumulator\["),
        ("lane results", r"\.lane\[\d+\]\.u_lane\.result\["),
        ("lane control", r"\.lane\[\d+\]\.u_lane\."),
        ("kernel", r"^u_row\.u_kernel\."),
        ("captures", r"^u_row\.capture[01]\["),
        ("control", r""),
    ],
    "u_col": [
        ("lane products", r"\.lane\[\d+\]\.u_lane\.product\["),
        ("lane accumulators", r"\.lane\[\d+\]\.u_lane\.accumulator\["),
        ("lane results", r"\.lane\[\d+\]\.u_lane\.result\["),
        ("group operands", r"^u_col\.group\[\d+\]\.u_group\."),
        ("kernel", r"^u_col\.u_kernel\."),
        ("capture words", r"^u_col\.capture_set\["),
        ("stream words", r"^u_col\.stream\["),
        ("hold", r"^u_col\.hold\["),
        ("expansion", r"^u_col\.expansion\["),
        ("control", r""),
    ],
    "u_cost": [
        ("lanes", r"^u_cost\.lane\[\d+\]\.u_lane\."),
        ("pending entries", r"^u_cost\.pending_entry\["),
        ("slot tables", r"^u_cost\.slot_(meta|best)\["),
        ("candidate and coefficients", r"^u_cost\.(candidate|coef)\["),
        ("control", r""),
    ],
}


class Failure(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = None
    if value is None or not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not a number")
    return value


# sign-off files

class Power:
    def __init__(self, cell, internal, switching, leakage, total):
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(existing(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, [])
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f"{path} lacks the columns {', '.join(missing)}")
        index = {column: header.index(column) for column in columns}
        for line, row in enumerate(rows, 2):
            where = f"{path}:{line}"
            if len(row) != len(header):
                raise Failure(f"{where}: {len(row)} fields where the header has {len(header)}")
            name = row[index["instance"]].replace("\\", "")
            if name in power:
                raise Failure(f"{where}: {name} appears twice")
            power[name] = Power(row[index["cell"]], *(number(row[index[column]], where) for column in columns[2:]))
    if not power:
        raise Failure(f"{path} has no instances")
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(existing(path)) as handle:
        for line, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            # the loop that applies the values is Tcl code, indented or opening with foreach
            if not text.strip() or text[0] in " \t}" or text.startswith("foreach "):
                continue
            match = pattern.fullmatch(text)
            if not match:
                raise Failure(f"{path}:{line}: cannot parse {text[:100]!r}")
            name = re.sub(r"\\(.)", r"\1", match[1])
            activity[name] = (number(match[2], f"{path}:{line}"), number(match[3], f"{path}:{line}"))
    if not activity:
        raise Failure(f"{path} has no activity")
    return activity


def read_figures(path):
    try:
        figures = json.loads(existing(path).read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Failure(f"{path} has no figures") from None
    wanted = ["power_mw", "macro_power_mw", "workload_ns"] + [f"{group}_power_mw" for group in REPORT_GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the power figures {', '.join(missing)}")
    return figures


def read_groups(path):
    text = existing(path).read_text()
    groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M))
    clocks = [source for source, _, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)]
    if not groups or not clocks:
        raise Failure(f"{path} lacks its GROUP or CLOCK lines")
    return groups, clocks


def library_paths(path):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", existing(path).read_text(), re.M)
    if not match:
        raise Failure(f"{path} does not list its Liberty files")
    return [existing(name) for name in re.findall(r'"([^"]+)"', match[1])]


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}

    def direction(self, pin):
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return function in (inputs[0], "!" + inputs[0])


def read_libraries(paths):
    cells = {}
    attribute = re.compile(r'^\s*(cell|pin|bus|direction|function)\s*(?:\(\s*"?([^")]*)"?\s*\)|:\s*"?([^";]*)"?\s*;)', re.M)
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in attribute.finditer(text):
            kind, value = match[1], (match[2] if match[2] is not None else match[3]).strip()
            if kind == "cell":
                cell = cells.setdefault(value, Cell(value))
                pin = None
            elif kind in ("pin", "bus") and cell:
                pin = re.sub(r"\[\d+\]$", "", value)
            elif kind == "direction" and cell and pin:
                cell.directions[pin] = value
            elif kind == "function" and cell and pin:
                cell.functions[pin] = value
    return cells


# netlist

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", existing(path).read_text())
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Failure(f"{self.path} ends inside a statement")
        token = self.items[self.position]
        self.position += 1
        if expected is not None and token != expected:
            near = " ".join(self.items[self.position - 5:self.position + 5])
            raise Failure(f"{self.path}: expected {expected!r} near {near!r}")
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def span(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))


def read_netlist(path):
    tokens = Tokens(path)
    ranges = {}
    ports = {}
    instances = {}
    aliases = {}

    def bits(name):
        return [f"{name}[{index}]" for index in ranges[name]] if name in ranges else [name]

    def expression():
        if tokens.peek() == "{":
            tokens.take()
            result = []
            while True:
                result += expression()
                if tokens.take() == "}":
                    return result
        if re.match(r"\d+'", tokens.peek() or ""):
            return [tokens.take()]
        name = tokens.name()
        if tokens.peek() == "[":
            return [f"{name}[{index}]" for index in tokens.span()]
        return bits(name)

    def declaration():
        span = tokens.span() if tokens.peek() == "[" else None
        names = []
        while True:
            names.append(tokens.name())
            if span:
                ranges[names[-1]] = span
            if tokens.take() == ";":
                return names

    while tokens.take() != "module":
        pass
    while tokens.take() != ";":
        pass
    while True:
        token = tokens.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            for name in declaration():
                for bit in bits(name):
                    ports[bit] = token
        elif token in ("wire", "tri", "supply0", "supply1"):
            declaration()
        elif token == "assign":
            target = expression()
            tokens.take("=")
            source = expression()
            tokens.take(";")
            if len(target) != len(source):
                raise Failure(f"{path}: an assign joins {len(target)} bits to {len(source)}, at {target[0]}")
            aliases.update(zip(target, source))
        else:
            instance = Instance(tokens.name(), token)
            if instance.name in instances:
                raise Failure(f"{path}: {instance.name} appears twice")
            tokens.take("(")
            while tokens.peek() != ")":
                tokens.take(".")
                pin = tokens.take()
                tokens.take("(")
                nets = [] if tokens.peek() == ")" else expression()
                tokens.take(")")
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                for offset, net in enumerate(nets if len(nets) > 1 else []):
                    instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            instances[instance.name] = instance

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance in instances.values():
        instance.pins = {pin: resolve(net) for pin, net in instance.pins.items()}
    return instances, {port: (direction, resolve(port)) for port, direction in ports.items()}


# names

def unit_of(name):
    if name.startswith("u_row.u_transposer."):
        return "u_row.u_transposer"
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


def group_of(name):
    unit = unit_of(name) or "top"
    for label, pattern in SUBGROUPS.get(unit, []):
        if re.search(pattern, name):
            return unit, label
    return unit, ""


def stem_of(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", name))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# the design as the power run saw it

class Design:
    def __init__(self, folder, netlist):
        self.power = read_power(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.figures = read_figures(folder / "report.json")
        self.groups, clocks = read_groups(folder / "power" / "clocks.log")
        self.cells = read_libraries(library_paths(folder / "power" / "power.tcl"))
        self.instances, self.ports = read_netlist(netlist)
        self.compare()
        self.connect()
        self.sources = [source for source in clocks if source in self.ports]
        if "clk" not in self.sources:
            raise Failure("clocks.log has no clock at the port clk")
        for source in self.sources:
            if source not in self.activity:
                raise Failure(f"the activity has no clock port {source}")
        self.cycle_rate = {source: self.activity[source][0] / 2 for source in self.sources}
        self.cycles = self.figures["workload_ns"] * 1e-9 * self.cycle_rate["clk"]

    def compare(self):
        extra = sorted(name for name in self.power.keys() - self.instances.keys() if not FILL.match(self.power[name].cell))
        lost = sorted(self.instances.keys() - self.power.keys())
        if extra:
            raise Failure(f"{len(extra)} instances of the power report are not in the netlist, such as {extra[0]}")
        if lost:
            raise Failure(f"{len(lost)} instances of the netlist are not in the power report, such as {lost[0]}")
        for instance in self.instances.values():
            if instance.cell not in self.cells:
                raise Failure(f"no Liberty file of the power run has the cell {instance.cell}")
            if self.power[instance.name].cell != instance.cell:
                raise Failure(f"{instance.name} is a {instance.cell} in the netlist and a {self.power[instance.name].cell} in the power report")

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for instance in self.instances.values():
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise Failure(f"{instance.name}: the cell {instance.cell} has no pin {pin}")
                if direction != "output":
                    self.loads[net].append((instance, pin))
                elif net in self.drivers:
                    raise Failure(f"the net {net} has two drivers, {self.drivers[net][1]} and {instance.name}.{pin}")
                else:
                    self.drivers[net] = (instance, pin)

    def outputs(self, instance):
        return [instance.pins[pin] for pin in self.cells[instance.cell].outputs() if pin in instance.pins]

    def rate(self, name, pin):
        if pin not in self.instances[name].pins:
            return 0.0, 0.0
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Failure(f"the activity has no {key}")
        return self.activity[key]

    def watts(self, names):
        return sum(self.power[name].total for name in names)


# clock trees, traced from each clock port through buffers, inverters and gates

def trace_clocks(design):
    tree = {}
    clocked = {}
    stray = []
    for source in design.sources:
        pending = [(design.ports[source][1], 0, None)]
        while pending:
            net, depth, gate = pending.pop()
            for instance, pin in design.loads[net]:
                if instance is None:
                    stray.append(pin)
                elif instance.name in tree:
                    raise Failure(f"{instance.name} is reached twice from the clock ports")
                elif CLOCK_GATE.match(instance.cell) and pin == "CLK":
                    tree[instance.name] = {"source": source, "depth": depth + 1, "gate": gate, "level": "clock gate"}
                    pending.append((instance.pins["GCLK"], depth + 1, instance.name))
                elif (REGISTER.match(instance.cell) and pin == "CLK") or (MACRO.match(instance.cell) and pin == "clk"):
                    clocked[instance.name] = (source, gate)
                elif design.cells[instance.cell].is_buffer():
                    tree[instance.name] = {"source": source, "depth": depth + 1, "gate": gate, "level": None}
                    pending += [(following, depth + 1, gate) for following in design.outputs(instance)]
                else:
                    stray.append(f"{instance.name}.{pin}")

    for name, node in tree.items():
        below = [(instance, pin) for net in design.outputs(design.instances[name]) for instance, pin in design.loads[net] if instance]
        node["registers"] = sum(1 for instance, pin in below if REGISTER.match(instance.cell) and pin == "CLK")
        node["children"] = [instance.name for instance, _ in below if instance.name in tree]
        if not node["level"] and any(MACRO.match(instance.cell) and pin == "clk" for instance, pin in below):
            node["level"] = "macro buffer"
    for node in tree.values():
        if node["level"]:
            continue
        if node["registers"]:
            node["level"] = "gated leaf" if node["gate"] else "leaf"
        elif node["gate"]:
            node["level"] = "gated branch"
        elif any(tree[child]["level"] in ("clock gate", "macro buffer") for child in node["children"]):
            node["level"] = "branch"
        else:
            node["level"] = "trunk"
    return tree, clocked, stray


def assign_roles(design, tree):
    role = {}
    for name, instance in design.instances.items():
        if MACRO.match(instance.cell):
            role[name] = "macro"
        elif name.startswith("spare_"):
            role[name] = "spare"
        elif name in tree:
            role[name] = "clock gate" if tree[name]["level"] == "clock gate" else "clock tree"
        elif CLOCK_GATE.match(instance.cell):
            role[name] = "clock gate"
        elif REGISTER.match(instance.cell):
            role[name] = "register"
        elif re.fullmatch(r"hold\d+", name):
            role[name] = "hold buffer"
        elif name.startswith("scan_en_"):
            role[name] = "scan enable tree"
        elif re.fullmatch(r"scan_(in|out)_buffer_\d+", name):
            role[name] = "scan port buffer"
        elif re.fullmatch(r"(input|output)\d+", name):
            role[name] = "port buffer"
        else:
            role[name] = "logic"
    for name, row in design.power.items():
        if FILL.match(row.cell):
            role[name] = "fill and tap"
    return role


# register clock pins, from the registers whose D, SI and QN never toggle

def clock_pin_power(design, clocked, role):
    registers = [name for name in clocked if role[name] == "register"]
    quiet = defaultdict(list)
    every = defaultdict(list)
    for name in registers:
        edges = design.rate(name, "CLK")[0]
        if edges == 0:
            continue
        ratio = design.power[name].internal / edges
        every[design.instances[name].cell].append(ratio)
        if all(design.rate(name, pin)[0] == 0 for pin in ("D", "SI", "QN")):
            quiet[design.instances[name].cell].append(ratio)
    energy = {}
    notes = []
    for cell in sorted(every):
        if len(quiet[cell]) >= 3:
            energy[cell] = statistics.median(quiet[cell])
            notes.append(f"{cell}: {energy[cell] * 1e15:.2f} fJ an edge, the median of {len(quiet[cell])} quiet registers")
        else:
            energy[cell] = min(every[cell])
            notes.append(f"{cell}: {energy[cell] * 1e15:.2f} fJ an edge, the least of its {len(every[cell])} registers (too few quiet ones)")
    pins = {name: min(design.power[name].internal, energy.get(design.instances[name].cell, 0.0) * design.rate(name, "CLK")[0])
            for name in registers}
    return pins, notes


# logic, by reach: the register, gate and macro groups that a net's loads lead to

def reach_of(design, role):
    bits = {}

    def bit(key):
        return bits.setdefault(key, 1 << len(bits))

    passing = {"logic", "hold buffer", "port buffer", "scan port buffer", "scan enable tree"}

    def endpoint(instance, pin):
        kind = role[instance.name]
        if kind in ("register", "clock gate", "macro"):
            if pin in ("SE", "SI"):
                return bit(("scan", ""))
            if pin in ("CLK", "clk"):
                return bit(("clock", ""))
            return bit(group_of(instance.name))
        if kind == "spare":
            return bit(("spares", ""))
        if kind == "clock tree":
            return bit(("clock", ""))
        return None

    reach = {}
    for start in list(design.loads):
        stack = [(start, False)]
        while stack:
            net, ready = stack.pop()
            if not ready:
                if net in reach:
                    continue
                reach[net] = 0
                stack.append((net, True))
                for instance, pin in design.loads[net]:
                    if instance and role[instance.name] in passing and endpoint(instance, pin) is None:
                        stack += [(following, False) for following in design.outputs(instance) if following not in reach]
                continue
            mask = 0
            for instance, pin in design.loads[net]:
                if instance is None:
                    mask |= bit(("ports", ""))
                elif endpoint(instance, pin) is not None:
                    mask |= endpoint(instance, pin)
                elif role[instance.name] in passing:
                    for following in design.outputs(instance):
                        mask |= reach.get(following, 0)
            reach[net] = mask
    return reach, bits


# tables

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(value, digits=1):
    return f"{value * 100:.{digits}f}"


def check_sum(label, parts, whole):
    if abs(parts - whole) > 1e-3 * abs(whole) + 1e-12:
        raise Failure(f"{label}: the rows add up to {parts * 1e3:.4f} mW, not {whole * 1e3:.4f} mW")


class Report:
    def __init__(self, path):
        self.path = path
        self.text = []
        self.tables = {}

    def line(self, text=""):
        self.text.append(text)

    def table(self, name, title, header, rows, notes=()):
        cells = [[str(value) for value in row] for row in rows]
        widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]

        def layout(row):
            parts = []
            for column, value in enumerate(row):
                numeric = column > 0 and re.fullmatch(r"[-+]?[\d.]+|[\d]+-[\d]+", value)
                parts.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
            return "  ".join(parts).rstrip()

        self.line(title)
        self.line()
        for row in [header] + cells:
            self.line(layout(row))
        for note in notes:
            self.line(note)
        self.line()
        self.tables[name] = [header] + cells

    def write(self):
        self.path.write_text("\n".join(self.text).rstrip() + "\n")
        for name, rows in self.tables.items():
            (self.path.parent / f"{self.path.stem}_{name}.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))


def clock_tables(report, design, tree, clocked, role, pins, notes, stray):
    totals = 0.0
    for source in design.sources:
        rows = []
        for level in LEVELS:
            members = [name for name, node in tree.items() if node["source"] == source and node["level"] == level]
            if not members:
                continue
            depths = sorted({tree[name]["depth"] for name in members})
            rows.append([level, len(members), f"{depths[0]}-{depths[-1]}" if len(depths) > 1 else depths[0],
                         sum(tree[name]["registers"] for name in members),
                         milliwatts(sum(design.power[name].internal for name in members)),
                         milliwatts(sum(design.power[name].switching for name in members)),
                         milliwatts(sum(design.power[name].leakage for name in members)), milliwatts(design.watts(members))])
        members = [name for name, node in tree.items() if node["source"] == source]
        registers = [name for name, (clock, _) in clocked.items() if clock == source and role[name] == "register"]
        macros = [name for name, (clock, _) in clocked.items() if clock == source and role[name] == "macro"]
        totals += design.watts(members)
        rows.append(["tree total", len(members), "", "", "", "", "", milliwatts(design.watts(members))])
        rows.append(["register clock pins", len(registers), "", "", milliwatts(sum(pins[name] for name in registers)), "", "", "(table 2)"])
        if macros:
            rows.append(["macro clock pins", len(macros), "", "", "", "", "", "(macros)"])
        report.table(f"clock_{source}", f"1. clock tree of {source} by level",
                     ["level", "cells", "depth", "registers driven", "internal mw", "switching mw", "leakage mw", "total mw"], rows)

        depths = defaultdict(list)
        for name in members:
            depths[tree[name]["depth"]].append(name)
        rows = [[depth, len(names), milliwatts(design.watts(names)),
                 ", ".join(f"{count} {level}" for level, count in sorted(Counter(tree[name]["level"] for name in names).items()))]
                for depth, names in sorted(depths.items())]
        report.table(f"clock_{source}_depth", f"1a. clock tree of {source} by depth", ["depth", "cells", "total mw", "levels"], rows)

    report.line("trunk buffers drive only other buffers, branch buffers drive clock gates or macro clock buffers, and leaf")
    report.line("buffers drive register clock pins (gates too, at times). gated levels lie below a clock gate. depth counts")
    report.line("the cells from the port, and the tree total, gates included. the clock nets' switching power is in the")
    report.line("cell that drives them.")
    report.line("register clock pins are estimated as each register's clock edge rate times its cell's internal energy an")
    report.line("edge, which is taken from registers whose D, SI and QN never toggle, and capped at the register's own")
    report.line("internal power:")
    for note in notes:
        report.line(f"  {note}")
    if stray:
        report.line(f"{len(stray)} clock loads are neither tree cells, registers nor macros, such as {stray[0]}")
    report.line()
    return totals


def register_tables(report, design, tree, clocked, role, pins):
    registers = [name for name, kind in role.items() if kind == "register"]
    gates = [name for name, kind in role.items() if kind == "clock gate"]
    gate_of = {name: clocked.get(name, (None, None))[1] for name in registers}
    behind = defaultdict(list)
    for name in registers:
        if gate_of[name]:
            behind[gate_of[name]].append(name)
    below = defaultdict(list)
    for name, node in tree.items():
        if node["gate"] and node["level"] != "clock gate":
            below[node["gate"]].append(name)

    fields = ["registers", "watts", "gated", "ungated", "gated watts", "ungated watts", "pins", "gates", "gate watts"]
    table = defaultdict(lambda: dict.fromkeys(fields, 0))
    for name in registers:
        entry = table[group_of(name)]
        state = "gated" if gate_of[name] else "ungated"
        entry["registers"] += 1
        entry[state] += 1
        entry["watts"] += design.power[name].total
        entry[f"{state} watts"] += design.power[name].total
        entry["pins"] += pins.get(name, 0.0)
    for gate in gates:
        owners = Counter(group_of(name) for name in behind[gate])
        entry = table[owners.most_common(1)[0][0] if owners else group_of(gate)]
        entry["gates"] += 1
        entry["gate watts"] += design.power[gate].total

    def row(unit, group, entry):
        return [unit, group, entry["registers"], milliwatts(entry["watts"]), entry["gated"], entry["ungated"],
                milliwatts(entry["gated watts"]), milliwatts(entry["ungated watts"]), milliwatts(entry["pins"]),
                entry["gates"], milliwatts(entry["gate watts"]), milliwatts(entry["watts"] + entry["gate watts"])]

    def merged(keys):
        entry = dict.fromkeys(fields, 0)
        for key in keys:
            for field in fields:
                entry[field] += table[key][field]
        return entry

    units = defaultdict(list)
    for key in table:
        units[key[0]].append(key)
    rows = []
    for unit in sorted(units, key=lambda unit: -merged(units[unit])["watts"] - merged(units[unit])["gate watts"]):
        rows.append(row(unit, "all", merged(units[unit])))
        for label, _ in SUBGROUPS.get(unit, []):
            if (unit, label) in table:
                rows.append(row("", label, table[(unit, label)]))
    total = merged(list(table))
    rows.append(row("total", "", total))
    check_sum("registers by unit", total["watts"], design.watts(registers))
    check_sum("clock gates by unit", total["gate watts"], design.watts(gates))
    notes = ["a gated register sits behind a clock gate, through any tree buffers below it; an ungated one takes the clock",
             "straight from the tree. clock pin mw is the estimate of table 1 and is part of register mw. a gate counts with",
             "the group that holds most of its registers. spare registers are in table 5."]
    unclocked = [name for name in registers if name not in clocked]
    if unclocked:
        notes.append(f"{len(unclocked)} registers are reached from no clock port, such as {unclocked[0]}, and count as ungated.")
    report.table("registers", "2. registers and clock gates by unit",
                 ["unit", "group", "registers", "register mw", "gated", "ungated", "gated mw", "ungated mw",
                  "clock pin mw", "gates", "gate mw", "total mw"], rows, notes)

    rows = []
    for gate in sorted(gates, key=natural):
        source = tree[gate]["source"] if gate in tree else "clk"
        rows.append([gate, len(behind[gate]), milliwatts(design.watts(behind[gate])), milliwatts(design.power[gate].total),
                     milliwatts(design.watts(below[gate])), percent(design.rate(gate, "GCLK")[0] / design.activity[source][0], 2),
                     percent(design.rate(gate, "ENA")[1], 2), source])
    report.table("gates", "2a. clock gates",
                 ["gate", "registers", "register mw", "gate mw", "tree below mw", "opens %", "ena duty %", "clock"], rows,
                 ["opens is GCLK's toggle rate over that of the gate's clock port, the share of cycles in which the gate",
                  "passes a clock edge. ena duty is the share of time that ENA is high. tree below is the buffers between",
                  "the gate and its registers (table 1)."])

    stems = defaultdict(list)
    for name in registers:
        if not gate_of[name]:
            stems[stem_of(name)].append(name)
    ranking = sorted(stems.items(), key=lambda item: -design.watts(item[1]))
    rows = []
    for stem, members in ranking[:20]:
        cycles = [design.cycle_rate[clocked[name][0] if name in clocked else "clk"] for name in members]
        changes = [design.rate(name, "D")[0] / rate for name, rate in zip(members, cycles)]
        flips = [design.rate(name, "QN")[0] / rate for name, rate in zip(members, cycles)]
        rows.append([stem, len(members), sum(1 for name in members if re.search(r"\$_S?DFFE_", name)),
                     milliwatts(design.watts(members)), milliwatts(sum(pins.get(name, 0.0) for name in members)),
                     percent(statistics.mean(changes)), percent(statistics.mean(flips)),
                     sum(1 for value in changes if value < 0.01)])
    ungated = [name for members in stems.values() for name in members]
    listed = [name for _, members in ranking[:20] for name in members]
    report.table("ungated", "2b. the ungated register groups that draw most",
                 ["group", "registers", "with enable", "mw", "clock pin mw", "d changes %", "q changes %", "d below 1%"], rows,
                 [f"these {len(rows)} of {len(ranking)} groups take {design.watts(listed) * 1e3:.3f} of the "
                  f"{design.watts(ungated) * 1e3:.3f} mW of ungated registers. a group strips every index from the names.",
                  "with enable counts the registers that synthesis built with an enable (a feedback multiplexer, $_DFFE_ or",
                  "$_SDFFE_ in the name). d changes is the D pin's toggle rate over the clock's cycle rate, the share of cycles",
                  "that load a new value, averaged over the group; q changes is the same for QN. d below 1% counts the",
                  "registers whose D changes in fewer than 1% of the cycles."])
    return total["watts"], total["gate watts"]


def logic_tables(report, design, role):
    reach, bits = reach_of(design, role)
    special = {"scan", "ports", "clock", "spares"}
    unit_bits = defaultdict(int)
    group_bits = {}
    for key, value in bits.items():
        if key[0] not in special:
            unit_bits[key[0]] |= value
            group_bits[value] = key
    named = defaultdict(lambda: [0, 0.0])
    reached = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    left = defaultdict(lambda: [0, 0.0])

    def add(table, key, name):
        table[key][0] += 1
        table[key][1] += design.power[name].total

    for name, kind in role.items():
        if kind != "logic":
            continue
        if unit_of(name):
            add(named, unit_of(name), name)
            add(groups, group_of(name), name)
            continue
        mask = 0
        for net in design.outputs(design.instances[name]):
            mask |= reach.get(net, 0)
        units = [unit for unit, value in unit_bits.items() if mask & value]
        if len(units) == 1:
            add(reached, units[0], name)
            inside = [group_bits[value][1] for value in group_bits if mask & value]
            add(groups, (units[0], inside[0] if len(inside) == 1 else "several groups"), name)
        elif units:
            add(left, "several units", name)
        elif mask & bits.get(("ports", ""), 0):
            add(left, "ports only", name)
        elif mask & bits.get(("scan", ""), 0):
            add(left, "scan only", name)
        elif mask:
            add(left, "spares or clock pins only", name)
        else:
            add(left, "drives no pin", name)

    rows = []
    for unit in sorted(named.keys() | reached.keys(), key=lambda unit: -named[unit][1] - reached[unit][1]):
        rows.append([unit, named[unit][0], milliwatts(named[unit][1]), reached[unit][0], milliwatts(reached[unit][1]),
                     named[unit][0] + reached[unit][0], milliwatts(named[unit][1] + reached[unit][1])])
    for label, (count, watts) in left.items():
        rows.append([f"({label})", "", "", "", "", count, milliwatts(watts)])
    total = sum(entry[1] for table in (named, reached, left) for entry in table.values())
    count = sum(entry[0] for table in (named, reached, left) for entry in table.values())
    rows.append(["total", "", "", "", "", count, milliwatts(total)])
    check_sum("logic by unit", total, design.watts(name for name, kind in role.items() if kind == "logic"))
    unassigned = sum(entry[1] for entry in left.values())
    report.table("logic", "3. logic between registers by unit",
                 ["unit", "named cells", "named mw", "reach cells", "reach mw", "cells", "total mw"], rows,
                 ["a named cell carries its unit in its own name. a cell with a generic name (_123_, rebuffer12, remap3,",
                  "load_slew4) is assigned by reach: the data and enable pins of registers, clock gates and macros that its",
                  "outputs reach, through logic, hold buffers and port buffers, are collected, and the cell goes to a unit only",
                  "if every one of them belongs to that unit (scan pins aside).",
                  f"{sum(entry[0] for entry in left.values())} cells ({unassigned * 1e3:.3f} mW) in brackets cannot be assigned to one unit.",
                  "repair buffers are part of this table; the port buffers themselves are in table 5."])

    rows = []
    for unit in SUBGROUPS:
        for label in [label for label, _ in SUBGROUPS[unit]] + ["several groups"]:
            if (unit, label) in groups:
                rows.append([unit, label, groups[(unit, label)][0], milliwatts(groups[(unit, label)][1])])
    report.table("logic_groups", "3a. logic of the row, column and cost units by group", ["unit", "group", "cells", "total mw"], rows,
                 ["a cell goes to a group if everything that it reaches in its unit belongs to that group."])
    return total


def macro_table(report, design, role):
    macros = sorted((name for name, kind in role.items() if kind == "macro"), key=natural)
    added = (design.figures["macro_power_mw"] / 1e3 - design.watts(macros)) / max(1, len(macros))
    rows = []
    for name in macros:
        enable = design.rate(name, "ce_in")[1]
        write = design.rate(name, "we_in")[1]
        rows.append([name, percent(enable), f"{enable * design.cycles:.0f}", percent(write), f"{write * design.cycles:.0f}",
                     milliwatts(design.power[name].total), milliwatts(design.power[name].total + added)])
    report.table("macros", "4. macros",
                 ["macro", "ce duty %", "cycles with ce", "we duty %", "cycles with we", "liberty mw", "total mw"], rows,
                 [f"ce duty is the share of time with ce_in high; with the workload's {design.cycles:.0f} clk cycles it gives the",
                  "cycles with a read or a write. we duty bounds the writes, since the activity gives no joint figure of ce and we.",
                  f"liberty mw is the macro's line in the power report, and the report adds {added * 1e3:.3f} mW to each macro.",
                  "the macro's Liberty charges its clock pin on every edge, so neither figure follows ce."])


def other_table(report, design, role):
    rows = []
    total = 0.0
    for kind in OTHER_KINDS:
        members = [name for name, value in role.items() if value == kind]
        total += design.watts(members)
        rows.append([kind, len(members), milliwatts(sum(design.power[name].internal for name in members)),
                     milliwatts(sum(design.power[name].switching for name in members)),
                     milliwatts(sum(design.power[name].leakage for name in members)), milliwatts(design.watts(members))])
    rows.append(["total", "", "", "", "", milliwatts(total)])
    spares = sorted(name for name, kind in role.items() if kind == "spare")
    busy = [f"{name} {design.power[name].total * 1e6:.3f} uW" for name in spares
            if not design.instances[name].cell.startswith("TIE")
            and any(design.loads[net] for net in design.outputs(design.instances[name]))]
    report.table("other", "5. other cells", ["kind", "cells", "internal mw", "switching mw", "leakage mw", "total mw"], rows,
                 ["fill and tap cells appear in the power report only, not in the netlist, and are left out of the comparison",
                  f"of the two. spares wired into the design (tie cells aside): {', '.join(busy) or 'none'}."])
    return total


def summary_tables(report, design, role, parts, outside):
    rows = [[label, milliwatts(watts), percent(watts / outside)] for label, watts in parts]
    rows.append(["outside the macros", milliwatts(outside), percent(1.0)])
    report.table("summary", "summary", ["part", "mw", "share %"], rows)

    crossed = defaultdict(float)
    for name, row in design.power.items():
        if role[name] != "macro":
            crossed[(role[name], design.groups.get(name, "combinational"))] += row.total
    kinds = ["clock tree", "clock gate", "register", "logic"] + OTHER_KINDS
    rows = [[kind] + [milliwatts(crossed[(kind, group)]) for group in REPORT_GROUPS] for kind in kinds]
    rows.append(["total"] + [milliwatts(sum(crossed[(kind, group)] for kind in kinds)) for group in REPORT_GROUPS])
    rows.append(["report.json"] + [f"{design.figures[group + '_power_mw']:.3f}" for group in REPORT_GROUPS])
    for group in REPORT_GROUPS:
        check_sum(f"the {group} group against report.json", sum(crossed[(kind, group)] for kind in kinds),
                  design.figures[f"{group}_power_mw"] / 1e3)
    report.table("groups", "the parts in the report's groups", ["part", "clock mw", "sequential mw", "combinational mw"], rows,
                 ["the groups are the power run's own (clocks.log): a cell whose output carries a clock is in the clock group,",
                  "so the clock gates count there and not with the registers."])


def analyse(folder, netlist, path):
    design = Design(folder, netlist)
    tree, clocked, stray = trace_clocks(design)
    role = assign_roles(design, tree)
    outside = design.watts(name for name, kind in role.items() if kind != "macro")
    check_sum("power outside the macros against report.json", outside,
              (design.figures["power_mw"] - design.figures["macro_power_mw"]) / 1e3)
    pins, notes = clock_pin_power(design, clocked, role)

    report = Report(path)
    report.line(f"power outside the macros: {outside * 1e3:.3f} mW of {design.figures['power_mw']:.3f} mW "
                f"({design.figures['macro_power_mw']:.3f} mW in the macros)")
    report.line(f"clk runs at {design.cycle_rate['clk'] / 1e6:.1f} MHz in the workload, {design.cycles:.0f} cycles in "
                f"{design.figures['workload_ns']:.0f} ns; " + ", ".join(f"{source} at {design.cycle_rate[source] / 1e6:.1f} MHz"
                                                                    for source in design.sources if source != "clk"))
    report.line()
    trees = clock_tables(report, design, tree, clocked, role, pins, notes, stray)
    registers, gates = register_tables(report, design, tree, clocked, role, pins)
    buffers = design.watts(name for name, kind in role.items() if kind == "clock tree")
    check_sum("clock trees by level", trees, buffers + design.watts(name for name in tree if role[name] == "clock gate"))
    logic = logic_tables(report, design, role)
    macro_table(report, design, role)
    others = other_table(report, design, role)
    parts = [("clock tree buffers (table 1)", buffers), ("clock gates (tables 1 and 2)", gates), ("registers (table 2)", registers),
             ("logic (table 3)", logic), ("other cells (table 5)", others)]
    check_sum("all parts", sum(watts for _, watts in parts), outside)
    summary_tables(report, design, role, parts, outside)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", required=True, help="the sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the final flat netlist")
    parser.add_argument("--report", required=True, help="the text report; the tables go beside it as .tsv")
    arguments = parser.parse_args()
    try:
        report = analyse(Path(arguments.power_dir), Path(arguments.netlist), Path(arguments.report))
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    report.path.parent.mkdir(parents=True, exist_ok=True)
    report.write()
    print(report.path.read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
