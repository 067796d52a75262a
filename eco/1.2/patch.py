"""Find the smallest circuit of spare cells that turns the start database's
next-state logic of one register into that of the patched netlist."""
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import cone  # noqa: E402

STOP_MASTERS = ("DFF*", "SDF*", "ICG*", "fakeram*")
INNER = "<inner>"


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and cell not in functions:
                    functions[cell] = found.group(1)
    return functions


def evaluate(function, values, mask):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    missing = names - set(values)
    if missing:
        raise SystemExit(f"function {function} needs pins {sorted(missing)}")
    return eval(expression, {"__builtins__": {}}, dict(values)) & mask


class Cone:
    """Cells between one register's D pin and the registers and ports before it."""

    def __init__(self, cells, d_net, boundary):
        self.cells = cells
        self.d_net = d_net
        self.boundary = boundary
        self.driver = {}
        for name, cell in cells.items():
            self.driver[cell["output"][1]] = name

    def values(self, variables, functions, mask, forced=None):
        nets = {}
        for net, key in self.boundary.items():
            nets[net] = variables[key]

        def net_value(net):
            if net in nets:
                return nets[net]
            if net not in self.driver:
                raise SystemExit(f"net {net} has no driver in the cone")
            name = self.driver[net]
            cell = self.cells[name]
            pins = {}
            for pin, input_net in cell["inputs"].items():
                if forced and forced[0] == name and forced[1] == pin:
                    pins[pin] = forced[2]
                else:
                    pins[pin] = net_value(input_net)
            nets[net] = evaluate(functions[cell["master"]], pins, mask)
            return nets[net]

        net_value(self.d_net)
        for net in list(self.driver):
            net_value(net)
        return nets

    def fanout_cells(self, start):
        found = {start}
        changed = True
        while changed:
            changed = False
            for name, cell in self.cells.items():
                if name not in found and any(self.driver.get(net) in found for net in cell["inputs"].values()):
                    found.add(name)
                    changed = True
        return found


def read_start(path):
    ports, registers, cells, spares, places = {}, {}, {}, [], {}
    target = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "port":
            ports[words[1]] = words[2]
            places[words[2]] = (int(words[3]), int(words[4]))
        elif kind == "register":
            registers[(words[1], words[2])] = words[3]
            places[words[3]] = (int(words[4]), int(words[5]))
        elif kind == "target":
            target = {"name": words[1], "d_net": words[2], "x": int(words[3]), "y": int(words[4])}
        elif kind == "cell":
            cell = {"master": words[2], "inputs": {}, "output": None, "place": (int(words[3]), int(words[4]))}
            for item in words[5:]:
                direction, pin, net = item.split(":", 2)
                if direction == "in":
                    cell["inputs"][pin] = net
                else:
                    cell["output"] = (pin, net)
            cells[words[1]] = cell
            places[cell["output"][1]] = cell["place"]
        elif kind == "spare":
            spares.append({"name": words[1], "master": words[2], "group": words[3], "x": int(words[4]),
                           "y": int(words[5]), "free": words[6] == "free"})
        else:
            raise SystemExit(f"{path}: line not understood: {line}")
    if target is None:
        raise SystemExit(f"{path}: no target register")
    return ports, registers, cells, spares, places, target


def patched_cone(netlist, register, lef_files):
    directions = cone.read_directions(lef_files)
    ports, instances = cone.read_netlist(netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"no LEF for {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    found = [name for name, (master, _) in instances.items()
             if cone.register_base(name) == register and master.startswith(("DFF", "SDF"))]
    if len(found) != 1:
        raise SystemExit(f"{netlist}: {len(found)} registers named {register}")
    cells, boundary = {}, {}
    pending = [instances[found[0]][1]["D"]]
    while pending:
        net = pending.pop()
        if net in boundary or any(cell["output"][1] == net for cell in cells.values()):
            continue
        if re.fullmatch(r"1'b[01]", net):
            raise SystemExit(f"constant {net} in the patched cone")
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver in {netlist}")
        name, pin = drivers[net]
        master, pins = instances[name]
        if any(Path(master).match(pattern) for pattern in STOP_MASTERS):
            boundary[net] = ("register", cone.register_base(name), pin)
            continue
        inputs = {p: n for p, n in pins.items() if directions[master].get(p) == "INPUT"}
        cells[name] = {"master": master, "inputs": inputs, "output": (pin, net)}
        pending.extend(inputs.values())
    return Cone(cells, instances[found[0]][1]["D"], boundary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the start cone, spares, ports and registers written by the stage")
    parser.add_argument("patched", help="the patched synthesis netlist")
    parser.add_argument("output", help="the patch, as a Tcl script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kinds", nargs="+", required=True, help="spare masters that may carry logic")
    parser.add_argument("--prefix", default="eco12_")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    ports, registers, start_cells, spares, places, target = read_start(arguments.start)
    patched = patched_cone(arguments.patched, target["name"], arguments.lef)

    # every boundary signal is one variable, a register's stored value being its QN
    def variable_of(key):
        if key[0] == "port":
            return ("port", key[1]), False
        _, register, pin = key
        if pin not in ("Q", "QN"):
            raise SystemExit(f"register {register} drives the cone from pin {pin}")
        return ("register", register), pin == "Q"

    start_boundary = {}
    for net in {n for cell in start_cells.values() for n in cell["inputs"].values()}:
        if any(cell["output"][1] == net for cell in start_cells.values()):
            continue
        keys = [("port", port) for port, port_net in ports.items() if port_net == net]
        keys += [("register", register, pin) for (register, pin), register_net in registers.items()
                 if register_net == net]
        if len(keys) != 1:
            raise SystemExit(f"start cone input {net} is {len(keys)} boundary signals")
        start_boundary[net] = keys[0]
    start = Cone(start_cells, target["d_net"], start_boundary)

    keys = sorted({variable_of(key)[0] for key in list(start_boundary.values()) + list(patched.boundary.values())})
    width = 1 << len(keys)
    mask = (1 << width) - 1
    base = {}
    for index, key in enumerate(keys):
        bits = 0
        for minterm in range(width):
            if minterm >> index & 1:
                bits |= 1 << minterm
        base[key] = bits

    def variables_for(boundary):
        values = {}
        for net, key in boundary.items():
            variable, inverted = variable_of(key)
            values[key] = base[variable] ^ (mask if inverted else 0)
        return values

    start.boundary = {net: key for net, key in start_boundary.items()}
    start_variables = variables_for(start.boundary)
    patched_variables = variables_for(patched.boundary)
    wanted = patched.values(patched_variables, functions, mask)[patched.d_net]
    start_nets = start.values(start_variables, functions, mask)
    if start_nets[start.d_net] == wanted:
        raise SystemExit("the start database already has the patched function")
    print(f"patch: {target['name']} over {len(keys)} signals, {len(start_cells)} start cells, "
          f"{len(patched.cells)} patched cells")

    # signals that a patch may read: the start cone's nets and every boundary
    # signal of either cone, as the start database names them
    signals = {}
    for net, value in start_nets.items():
        signals[net] = value
    for key in patched.boundary.values():
        variable, _ = variable_of(key)
        if variable[0] == "port":
            if variable[1] not in ports:
                raise SystemExit(f"no port {variable[1]} in the start database")
            net = ports[variable[1]]
            signals[net] = base[variable]
        else:
            for pin, inverted in (("QN", False), ("Q", True)):
                if (variable[1], pin) in registers:
                    signals[registers[(variable[1], pin)]] = base[variable] ^ (mask if inverted else 0)

    # the spare kinds that a group still has free
    groups = {}
    for spare in sorted(spares, key=lambda item: item["name"]):
        if spare["free"] and spare["master"] in arguments.kinds:
            groups.setdefault(spare["group"], {}).setdefault(spare["master"], []).append(spare)
    if not groups:
        raise SystemExit("no free spare cell of the given kinds")
    most = {}
    for free in groups.values():
        for master, cells in free.items():
            most[master] = max(most.get(master, 0), len(cells))

    kinds = {}
    compiled = {}
    for master in sorted(most):
        if master not in functions:
            raise SystemExit(f"no function for {master}")
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", functions[master])))
        kinds[master] = pins
        expression = functions[master].replace("!", "~").replace("*", "&").replace("+", "|")
        compiled[master] = eval(f"lambda {', '.join(pins)}: {expression}", {"__builtins__": {}})

    def gate(master, values):
        return compiled[master](*values) & mask

    # every single gate over the signals, one circuit for each function
    names = sorted(signals)
    level_one = {}
    for master in sorted(kinds):
        for combination in itertools.product(names, repeat=len(kinds[master])):
            value = gate(master, [signals[net] for net in combination])
            level_one.setdefault(value, (master, dict(zip(kinds[master], combination))))
    print(f"patch: {len(level_one)} functions of one spare gate over {len(names)} signals")

    # a cut at each input pin of the start cone, with what that pin must then
    # carry; one gate first, then an inner gate behind a gate of one or two
    # inputs, then behind a wider one
    cuts = []
    for name, cell in sorted(start_cells.items()):
        downstream = start.fanout_cells(name)
        unavailable = {net for net, driver in start.driver.items() if driver in downstream}
        for pin, old_net in sorted(cell["inputs"].items()):
            low = start.values(start_variables, functions, mask, (name, pin, 0))[start.d_net]
            high = start.values(start_variables, functions, mask, (name, pin, mask))[start.d_net]
            if (low ^ wanted) & (high ^ wanted):
                continue
            care = low ^ high
            cuts.append((name, pin, old_net, care, ~(high ^ wanted) & care & mask, unavailable))
    print(f"patch: {len(cuts)} input pins of the start cone can carry the change")

    def search(outer_widths):
        results = []
        for name, pin, old_net, care, required, unavailable in cuts:
            available = [net for net in names if net not in unavailable]
            inner = [(value, master, inputs) for value, (master, inputs) in level_one.items()
                     if not unavailable & set(inputs.values())]
            if outer_widths is None:
                for value, master, inputs in inner:
                    if (value ^ required) & care == 0:
                        results.append((1, name, pin, old_net, [(master, inputs)]))
                continue
            for outer in sorted(kinds):
                pins = kinds[outer]
                if len(pins) not in outer_widths:
                    continue
                for position, inner_pin in enumerate(pins):
                    others = pins[:position] + pins[position + 1:]
                    for combination in itertools.product(available, repeat=len(others)):
                        values = dict(zip(others, [signals[net] for net in combination]))
                        out_low = gate(outer, [0 if p == inner_pin else values[p] for p in pins])
                        out_high = gate(outer, [mask if p == inner_pin else values[p] for p in pins])
                        fixed = care & ~(out_low ^ out_high)
                        if (out_low ^ required) & fixed:
                            continue
                        inner_care = care & (out_low ^ out_high)
                        inner_required = ~(out_high ^ required) & inner_care
                        for value, master, inputs in inner:
                            if master == outer and most[master] < 2:
                                continue
                            if len(kinds[master]) > 2 and len(pins) > 2:
                                continue
                            if (value ^ inner_required) & inner_care == 0:
                                outer_inputs = dict(zip(others, combination))
                                outer_inputs[inner_pin] = INNER
                                results.append((2, name, pin, old_net, [(master, inputs), (outer, outer_inputs)]))
        return results

    found = search(None)
    if not found:
        found = search((1, 2))
    if not found:
        found = search((3, 4))
    if not found:
        raise SystemExit("no patch of one or two spare cells fits any input pin of the start cone")

    # fewest cells, then no start cell left without a load, then fewest nets
    loads = {}
    for cell in start_cells.values():
        for net in cell["inputs"].values():
            loads[net] = loads.get(net, 0) + 1
    loads[start.d_net] = loads.get(start.d_net, 0) + 1

    def connected(candidate):
        nets = {net for _, inputs in candidate[4] for net in inputs.values() if net != INNER}
        return sorted(nets)

    def cost(candidate):
        size, name, pin, old_net, gates = candidate
        idle = int(old_net in start.driver and loads.get(old_net, 0) == 1)
        return (size, idle, len(connected(candidate)), name, pin, repr(gates))

    found.sort(key=cost)
    size, name, pin, old_net, gates = found[0]
    print(f"patch: {len(found)} fitting patches, chosen {name}/{pin} (was {old_net}) with "
          + " then ".join(master for master, _ in gates))

    # the group with the kinds needed, nearest the cut pin and the nets it reads
    needed = {}
    for master, _ in gates:
        needed[master] = needed.get(master, 0) + 1
    points = [start_cells[name]["place"]] + [places[net] for net in connected(found[0])]

    def distance(group):
        spare = next(iter(groups[group].values()))[0]
        return sum(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in points)

    fitting = [group for group, free in groups.items()
               if all(len(free.get(master, [])) >= count for master, count in needed.items())]
    if not fitting:
        raise SystemExit("no spare group has " + ", ".join(f"{count} {master}" for master, count in needed.items()))
    for group in sorted(fitting, key=distance):
        print(f"patch: group {group} at {distance(group) / 1000:.1f} um from the patch's {len(points)} points")
    group = min(fitting, key=lambda item: (distance(item), item))

    used = {}
    output_names = []
    lines = [f"# written by eco/1.2/patch.py from {arguments.start} and {arguments.patched}",
             f"set patch_register {{{target['name']}}}",
             f"set patch_group {group}",
             f"set patch_cut {{{{{name}}} {pin} {{{old_net}}}}}",
             "set patch_cells {"]
    for index, (master, inputs) in enumerate(gates):
        spare = groups[group][master][used.get(master, 0)]["name"]
        used[master] = used.get(master, 0) + 1
        out_pin = [p for p in ("Y", "Z", "YN") if p not in kinds[master]][0]
        out_net = f"{arguments.prefix}{spare}_{out_pin}"
        output_names.append(out_net)
        connections = []
        for in_pin, net in sorted(inputs.items()):
            if net == INNER:
                net = output_names[index - 1]
            connections.append(f"{in_pin} {{{net}}}")
        lines.append(f"  {{{spare}}} {master} {out_pin} {{{out_net}}} {{{' '.join(connections)}}}")
    lines.append("}")
    lines.append(f"set patch_driver {{{output_names[-1]}}}")
    lines.append("set patch_choices {")
    for candidate in found[:12]:
        text = " then ".join(f"{master}({','.join(f'{p}={n}' for p, n in sorted(inputs.items()))})"
                             for master, inputs in candidate[4]).replace(INNER, "inner")
        lines.append(f"  {{{candidate[1]}/{candidate[2]} {text}}}")
    lines.append("}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"patch: {line}")


if __name__ == "__main__":
    sys.exit(main())
