"""Compare two folders of hand-off views: which pins of the timing views
changed their capacitance or arcs, where the abstract changed, and which
cells of the netlist changed their connections."""
import argparse
import difflib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import cone  # noqa: E402


def liberty_pins(path):
    pins = {}
    bus = bus_depth = None
    name = pin_depth = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*bus\("([^"]+)"\)', line)
        if found:
            bus, bus_depth = found.group(1), depth
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found and pin_depth is None:
            name = found.group(1)
            if bus is not None and not name.startswith(bus):
                name = f"{bus}[{name}]"
            pins[name] = {"capacitance": {}, "text": []}
            pin_depth = depth
        depth += line.count("{") - line.count("}")
        if pin_depth is not None:
            pins[name]["text"].append(line.strip())
            found = re.match(r"\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-\d.e+]+)", line)
            if found:
                pins[name]["capacitance"][found.group(1)] = float(found.group(2))
            if depth <= pin_depth:
                pin_depth = None
        if bus is not None and depth <= bus_depth:
            bus = None
    return pins


def lef_sections(path):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == "OBS":
            return lines[:index], lines[index:]
    raise SystemExit(f"{path} has no OBS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="a folder of hand-off views")
    parser.add_argument("after", help="a folder of hand-off views")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    arguments = parser.parse_args()
    before, after = Path(arguments.before), Path(arguments.after)

    head_before, obs_before = lef_sections(before / "tse.lef")
    head_after, obs_after = lef_sections(after / "tse.lef")
    removed = added = 0
    for line in difflib.unified_diff(obs_before, obs_after, lineterm="", n=0):
        if line.startswith("-") and not line.startswith("---"):
            removed += 1
        elif line.startswith("+") and not line.startswith("+++"):
            added += 1
    print(f"lef: {'equal' if head_before == head_after else 'DIFFERENT'} up to OBS; OBS of {len(obs_before)} and "
          f"{len(obs_after)} lines, {removed} removed and {added} added")

    for corner in arguments.corners:
        old = liberty_pins(before / f"tse_{corner}.lib")
        new = liberty_pins(after / f"tse_{corner}.lib")
        if set(old) != set(new):
            print(f"liberty {corner}: pins differ: {sorted(set(old) ^ set(new))}")
        if not old:
            raise SystemExit(f"no pin read from tse_{corner}.lib")
        capacitance = [name for name in sorted(old) if name in new and old[name]["capacitance"] != new[name]["capacitance"]]
        arcs = [name for name in sorted(old) if name in new and old[name]["text"] != new[name]["text"]]
        print(f"liberty {corner}: {len(old)} pins, capacitance changed on {len(capacitance)}"
              f"{': ' + ', '.join(capacitance) if capacitance else ''}; any line changed on {len(arcs)}: "
              + ", ".join(arcs))
        for name in capacitance:
            print(f"liberty {corner}: {name} {old[name]['capacitance']} -> {new[name]['capacitance']}")

    _, old_cells = cone.read_netlist(before / "tse.v")
    _, new_cells = cone.read_netlist(after / "tse.v")
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    rewired = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    print(f"netlist: {len(old_cells)} and {len(new_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(rewired)} with changed connections: {', '.join(rewired)}")
    for name in rewired:
        changes = [f"{pin} {old_cells[name][1].get(pin)} -> {net}" for pin, net in sorted(new_cells[name][1].items())
                   if old_cells[name][1].get(pin) != net]
        print(f"netlist: {name} {'; '.join(changes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
