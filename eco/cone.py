"""Fan-in cones of the changed registers in the patched netlist, written as
a Tcl list for the layout's functional change."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return re.sub(r"\$[^$]*\$?$", "", name)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()})
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="base names of the changed registers, glob")
    parser.add_argument("--stop", nargs="+", default=["DFF*", "SDF*", "ICG*", "fakeram*"])
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    ports, instances = read_netlist(arguments.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"no LEF for {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = (None, port)

    def matches(name, patterns):
        return any(Path(name).match(pattern) or re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name)
                   for pattern in patterns)

    registers = sorted(name for name, (master, _) in instances.items()
                       if matches(master, arguments.stop[:2]) and matches(register_base(name), arguments.registers))
    if not registers:
        raise SystemExit("no register matches " + " ".join(arguments.registers))

    cone = set()
    boundary = {}
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    aliases = {}
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("constant", net[-1])
            continue
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        name, pin = drivers[net]
        if name is None:
            boundary[net] = ("port", pin)
            continue
        master, pins = instances[name]
        if matches(master, arguments.stop):
            boundary[net] = ("cell", f"{register_base(name)} {pin}")
            continue

        # buffers of a wide net are left to the repair after placement
        if master.startswith("BUF"):
            aliases[net] = pins["A"]
            pending.append(pins["A"])
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    with open(arguments.output, "w") as handle:
        handle.write(f"# written by eco/cone.py from {arguments.netlist}\n")
        handle.write("set cone_registers {\n")
        for name in registers:
            handle.write(f"  {{{register_base(name)}}} {{{resolve(instances[name][1]['D'])}}}\n")
        handle.write("}\nset cone_boundary {\n")
        for net, (kind, source) in sorted(boundary.items()):
            handle.write(f"  {{{net}}} {kind} {{{source}}}\n")
        handle.write("}\nset cone_cells {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {{{resolve(net)}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{name}}} {master} {{{connections}}}\n")
        handle.write("}\n")
    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"eco: {len(registers)} registers, {len(cone)} cone cells, {len(boundary)} boundary nets")
    for master in sorted(masters):
        print(f"eco:   {master} {masters[master]}")


if __name__ == "__main__":
    sys.exit(main())
