import re
import sys
from decimal import Decimal

SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 8


class LefError(Exception):
    pass


# decimal coordinates, so that 0.5 and 0.500 agree
def numbers(values):
    return tuple(Decimal(value) for value in values)


def rect(values):
    x1, y1, x2, y2 = numbers(values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    macro = None
    pins = []
    others = []
    pin = port = layer = None
    section = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"

        # inside a pin every line must be understood
        if pin is not None:
            if port is not None:
                if words[0] == "END" and len(words) == 1:
                    pin["ports"].append(tuple(sorted(port)))
                    port = layer = None
                elif words[0] == "LAYER" and len(words) >= 2 and line.endswith(";"):
                    layer = " ".join(words[1:])
                elif words[0] == "RECT" and line.endswith(";") and layer is not None:
                    values = words[1:]
                    if values[:1] == ["MASK"]:
                        layer = f"{layer} MASK {values[1]}"
                        values = values[2:]
                    if len(values) != 4:
                        raise LefError(f"{where}: unparsed rectangle: {raw.strip()}")
                    port.append((layer, "RECT", rect(values)))
                elif words[0] == "POLYGON" and line.endswith(";") and layer is not None and len(words) % 2 == 1:
                    port.append((layer, "POLYGON", numbers(words[1:])))
                else:
                    raise LefError(f"{where}: unparsed line in a port of pin {pin['name']}: {raw.strip()}")
            elif words[0] == "PORT" and len(words) == 1:
                port = []
            elif words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) >= 2 and line.endswith(";"):
                pin[words[0].lower()] = " ".join(words[1:])
            elif words[0].startswith("ANTENNA") or words[0] == "PROPERTY":
                pin["other"].append(line)
            elif words == ["END", pin["name"]]:
                pins.append(pin)
                pin = None
            else:
                raise LefError(f"{where}: unparsed line in pin {pin['name']}: {raw.strip()}")
            continue

        if words[0] == "MACRO" and len(words) == 2:
            if macro is not None:
                raise LefError(f"{where}: a second macro {words[1]} after {macro['name']}")
            macro = {"name": words[1], "size": None}
            section = "macro"
        elif macro is None or section is None:
            continue
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = numbers([words[1], words[3]])
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": [], "other": []}
        elif words[0] == "OBS" and len(words) == 1:
            section = "obs"
            layer = None
        elif section == "obs" and words == ["END"]:
            section = "macro"
        elif section == "obs":
            if words[0] == "LAYER":
                layer = " ".join(words[1:])
            else:
                others.append(f"OBS {layer} {' '.join(words)}")
        elif words == ["END", macro["name"]]:
            section = None
        else:
            others.append(" ".join(words))

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if section is not None or pin is not None or port is not None:
        raise LefError(f"{path}: MACRO {macro['name']} is not closed, the file is cut short")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    macro["pins"] = pins
    macro["others"] = others
    return macro


def microns(values):
    return " ".join(f"{value:f}" for value in values)


def describe_shape(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {microns(values)}"


def compare_pin(reference, candidate):
    differences = []
    name = reference["name"]
    for key in ("direction", "use", "shape"):
        if reference[key] != candidate[key]:
            differences.append(f"pin {name}: {key.upper()} {candidate[key]}, reference {reference[key]}")
    if reference["ports"] != candidate["ports"]:
        if len(reference["ports"]) != len(candidate["ports"]):
            differences.append(f"pin {name}: {len(candidate['ports'])} ports, reference {len(reference['ports'])}")
        missing = sorted({s for p in reference["ports"] for s in p} - {s for p in candidate["ports"] for s in p})
        extra = sorted({s for p in candidate["ports"] for s in p} - {s for p in reference["ports"] for s in p})
        for shape in missing[:SHOWN]:
            differences.append(f"pin {name}: lacks {describe_shape(shape)}")
        for shape in extra[:SHOWN]:
            differences.append(f"pin {name}: has {describe_shape(shape)}, not in the reference")
        if not missing and not extra and len(reference["ports"]) == len(candidate["ports"]):
            differences.append(f"pin {name}: the same shapes grouped in other ports")
    return differences


def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def summary(label, macro):
    signal = [pin for pin in macro["pins"] if not is_supply(pin)]
    supply = [pin for pin in macro["pins"] if is_supply(pin)]
    shapes = sum(len(port) for pin in signal for port in pin["ports"])
    supplies = ", ".join(f"{pin['name']} {pin['use']} {sum(len(port) for port in pin['ports'])} shapes" for pin in supply)
    print(f"{label}: MACRO {macro['name']} SIZE {microns(macro['size']).replace(' ', ' BY ')}, "
          f"{len(signal)} signal pins with {shapes} shapes, supplies {supplies or 'none'}")


USAGE = """usage: {program} [--outline WIDTH HEIGHT --notch WIDTH HEIGHT] REFERENCE_LEF CANDIDATE_LEF
  without options: the candidate's SIZE and every pin shape equal to the reference's
  --outline, --notch (um): the candidate in an outline of its own with a notch at the
  northeast corner of its SIZE; each signal pin on the reference pin's edge and layer,
  in the reference's order along each edge, clear of the notch; supplies on M9 only"""

EDGES = ("west", "south", "east", "north")
SUPPLY_LAYERS = {"M9"}


# positional paths and the options of the outline mode; None for a misuse
def arguments(words):
    paths = []
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("--outline", "--notch"):
            values = words[index + 1:index + 3]
            if word in options:
                raise LefError(f"{word} given twice")
            try:
                if len(values) != 2:
                    raise ValueError
                size = numbers(values)
                if any(not value.is_finite() or value < 0 for value in size):
                    raise ValueError
            except (ValueError, ArithmeticError):
                raise LefError(f"{word} wants a width and a height in um, not '{' '.join(values)}'")
            options[word] = size
            index += 3
        elif word.startswith("--"):
            raise LefError(f"unknown option {word}")
        else:
            paths.append(word)
            index += 1
    if len(paths) != 2:
        return None, None, None
    if ("--outline" in options) != ("--notch" in options):
        raise LefError("--outline and --notch go together")
    outline = options.get("--outline")
    if outline is not None and (outline[0] <= 0 or outline[1] <= 0):
        raise LefError(f"outline {microns(outline)} is empty")
    return paths, outline, options.get("--notch")


def base_layer(layer):
    return layer.split()[0]


# the bounding box of a shape, polygons too
def bounds(shape):
    layer, kind, values = shape
    if kind == "RECT":
        return values
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_shapes(pin):
    return [shape for port in pin["ports"] for shape in port]


# the edges of the SIZE box that a shape touches
def shape_edges(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touched = []
    if x1 <= 0:
        touched.append("west")
    if y1 <= 0:
        touched.append("south")
    if x2 >= width:
        touched.append("east")
    if y2 >= height:
        touched.append("north")
    return touched


# a signal pin's edge, layers and place along its edge, judged against the
# macro's own SIZE; a pin on no edge, on a corner or on several edges is a fault
def pin_place(pin, size):
    shapes = pin_shapes(pin)
    if not shapes:
        return None, set(), None, "has no shapes"
    edges = set()
    along = []
    for shape in shapes:
        box = bounds(shape)
        touched = shape_edges(box, size)
        if len(touched) > 1:
            return None, set(), None, f"has {describe_shape(shape)} on a corner ({', '.join(touched)})"
        if touched:
            edges.add(touched[0])
            vertical = touched[0] in ("west", "east")
            along.append((box[1] + box[3]) / 2 if vertical else (box[0] + box[2]) / 2)
    layers = {base_layer(shape[0]) for shape in shapes}
    if not edges:
        return None, layers, None, f"touches no edge of SIZE {microns(size)}, such as {describe_shape(shapes[0])}"
    if len(edges) > 1:
        return None, layers, None, f"lies on several edges: {', '.join(sorted(edges))}"
    return edges.pop(), layers, min(along), None


# release 3.0's abstract: an outline of its own, the reference's pins by
# name, direction, use, edge, layer and order along each edge
def compare_outline(reference, candidate, paths, outline, notch):
    differences = []
    if candidate["name"] != reference["name"]:
        differences.append(f"MACRO {candidate['name']}, reference {reference['name']}")
    size = candidate["size"]
    if size != outline:
        differences.append(f"SIZE {microns(size)}, the outline {microns(outline)}")
    notch_x, notch_y = size[0] - notch[0], size[1] - notch[1]
    if notch_x <= 0 or notch_y <= 0:
        differences.append(f"notch {microns(notch)} as large as SIZE {microns(size)}")

    # signal pins: names, order in the file, direction and use
    signal = {label: [pin for pin in macro["pins"] if not is_supply(pin)] for label, macro in (("reference", reference), ("candidate", candidate))}
    names = {label: [pin["name"] for pin in pins] for label, pins in signal.items()}
    for label in ("reference", "candidate"):
        duplicates = sorted({name for name in names[label] if names[label].count(name) > 1})
        if duplicates:
            differences.append(f"{label} has pins twice: {', '.join(duplicates[:SHOWN])}")
    missing = [name for name in names["reference"] if name not in names["candidate"]]
    extra = [name for name in names["candidate"] if name not in names["reference"]]
    if missing:
        differences.append(f"{len(missing)} signal pins missing: {', '.join(missing[:SHOWN])}")
    if extra:
        differences.append(f"{len(extra)} signal pins not in the reference: {', '.join(extra[:SHOWN])}")
    common = [name for name in names["reference"] if name in names["candidate"]]
    order = [name for name in names["candidate"] if name in names["reference"]]
    if common != order:
        first = next(index for index, (a, b) in enumerate(zip(common, order)) if a != b)
        differences.append(f"signal pins out of order in the file from position {first + 1}: {order[first]} where the reference has {common[first]}")
    by_name = {pin["name"]: pin for pin in signal["candidate"]}
    for pin in signal["reference"]:
        other = by_name.get(pin["name"])
        if other is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                differences.append(f"pin {pin['name']}: {key.upper()} {other[key]}, reference {pin[key]}")

    # each signal pin on its edge and layers, clear of the notch
    places = {}
    for label, macro in (("reference", reference), ("candidate", candidate)):
        places[label] = {}
        for pin in signal[label]:
            edge, layers, along, fault = pin_place(pin, macro["size"])
            if fault:
                differences.append(f"{label} pin {pin['name']} {fault}")
            places[label][pin["name"]] = (edge, layers, along)
    notched = []
    for pin in signal["candidate"]:
        for shape in pin_shapes(pin):
            x1, y1, x2, y2 = bounds(shape)
            if x2 >= notch_x and y2 >= notch_y:
                notched.append(f"pin {pin['name']}: {describe_shape(shape)} touches the notch from ({notch_x:f}, {notch_y:f}) to ({size[0]:f}, {size[1]:f})")
                break
    differences.extend(notched)
    for name in common:
        edge, layers, _ = places["candidate"][name]
        reference_edge, reference_layers, _ = places["reference"][name]
        if edge is None or reference_edge is None:
            continue
        if edge != reference_edge:
            differences.append(f"pin {name} on the {edge} edge, reference on the {reference_edge} edge")
        if layers != reference_layers:
            differences.append(f"pin {name} on {', '.join(sorted(layers))}, reference on {', '.join(sorted(reference_layers))}")

    # the order along each edge, west and east from south to north, south and
    # north from west to east, of the pins on that edge in both
    counts = {}
    for edge in EDGES:
        shared = [name for name in common if places["candidate"][name][0] == edge and places["reference"][name][0] == edge]
        counts[edge] = sum(1 for name in names["candidate"] if places["candidate"].get(name, (None,))[0] == edge)
        in_reference = sorted(shared, key=lambda name: (places["reference"][name][2], name))
        in_candidate = sorted(shared, key=lambda name: (places["candidate"][name][2], name))
        if in_reference != in_candidate:
            first = next(index for index, (a, b) in enumerate(zip(in_reference, in_candidate)) if a != b)
            differences.append(f"signal pins out of order along the {edge} edge from position {first + 1}: "
                               f"{in_candidate[first]} where the reference has {in_reference[first]}")
        for label in ("reference", "candidate"):
            positions = sorted(places[label][name][2] for name in shared)
            if any(a == b for a, b in zip(positions, positions[1:])):
                differences.append(f"{label} has two pins at one place along the {edge} edge")

    # supply pins by name and use, on M9 only
    supply = {label: {pin["name"]: pin for pin in macro["pins"] if is_supply(pin)} for label, macro in (("reference", reference), ("candidate", candidate))}
    for name in sorted(set(supply["reference"]) | set(supply["candidate"])):
        if name not in supply["candidate"]:
            differences.append(f"supply pin {name} missing")
        elif name not in supply["reference"]:
            differences.append(f"supply pin {name} not in the reference")
        else:
            pin = supply["candidate"][name]
            if pin["use"] != supply["reference"][name]["use"]:
                differences.append(f"supply pin {name}: USE {pin['use']}, reference {supply['reference'][name]['use']}")
            shapes = pin_shapes(pin)
            others = sorted({base_layer(shape[0]) for shape in shapes} - SUPPLY_LAYERS)
            if not shapes:
                differences.append(f"supply pin {name} has no shapes")
            elif others:
                differences.append(f"supply pin {name} has shapes on {', '.join(others)}, not on M9 only")

    # the rest is listed, not judged
    for label, mine, theirs in (("only in the reference", reference, candidate), ("only in the candidate", candidate, reference)):
        only = sorted(set(mine["others"]) - set(theirs["others"]))
        if only:
            print(f"not judged: {len(only)} other lines {label}, such as {only[0]}")
    print(f"outline: SIZE {microns(size).replace(' ', ' BY ')}, notch {microns(notch).replace(' ', ' x ')} "
          f"from ({notch_x:f}, {notch_y:f}); signal pins by edge: "
          + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))

    if differences:
        for line in differences[:SHOWN]:
            print(f"differs: {line}")
        print(f"FAIL: {len(differences)} differences in the pins of {paths[1]} against {paths[0]} in the outline {microns(outline)}")
        return 1
    print(f"pass: SIZE as the outline, {len(signal['candidate'])} signal pins on the reference's edges and layers in its order "
          f"along each edge, none on the notch, {len(supply['candidate'])} supply pins on M9")
    return 0


def main():
    try:
        paths, outline, notch = arguments(sys.argv[1:])
    except LefError as error:
        print(f"FAIL: {error}")
        print(USAGE.format(program=sys.argv[0]))
        return 2
    if paths is None:
        print(USAGE.format(program=sys.argv[0]))
        return 2
    try:
        reference = parse(paths[0])
        candidate = parse(paths[1])
    except LefError as error:
        print(f"FAIL: {error}")
        return 1
    summary("reference", reference)
    summary("candidate", candidate)
    if outline is not None:
        return compare_outline(reference, candidate, paths, outline, notch)

    differences = []
    if candidate["name"] != reference["name"]:
        differences.append(f"MACRO {candidate['name']}, reference {reference['name']}")
    if candidate["size"] != reference["size"]:
        differences.append(f"SIZE {microns(candidate['size'])}, reference {microns(reference['size'])}")

    # signal pins: names, order, direction, use and shapes
    signal = {label: [pin for pin in macro["pins"] if not is_supply(pin)] for label, macro in (("reference", reference), ("candidate", candidate))}
    names = {label: [pin["name"] for pin in pins] for label, pins in signal.items()}
    for label, other in (("reference", "candidate"), ("candidate", "reference")):
        duplicates = sorted({name for name in names[label] if names[label].count(name) > 1})
        if duplicates:
            differences.append(f"{label} has pins twice: {', '.join(duplicates[:SHOWN])}")
    missing = [name for name in names["reference"] if name not in names["candidate"]]
    extra = [name for name in names["candidate"] if name not in names["reference"]]
    if missing:
        differences.append(f"{len(missing)} signal pins missing: {', '.join(missing[:SHOWN])}")
    if extra:
        differences.append(f"{len(extra)} signal pins not in the reference: {', '.join(extra[:SHOWN])}")
    common = [name for name in names["reference"] if name in names["candidate"]]
    order = [name for name in names["candidate"] if name in names["reference"]]
    if common != order:
        first = next(index for index, (a, b) in enumerate(zip(common, order)) if a != b)
        differences.append(f"signal pins out of order from position {first + 1}: {order[first]} where the reference has {common[first]}")
    by_name = {pin["name"]: pin for pin in signal["candidate"]}
    for pin in signal["reference"]:
        if pin["name"] in by_name:
            differences.extend(compare_pin(pin, by_name[pin["name"]]))

    # supply pins by name, with their use and shapes
    supply = {label: {pin["name"]: pin for pin in macro["pins"] if is_supply(pin)} for label, macro in (("reference", reference), ("candidate", candidate))}
    for name in sorted(set(supply["reference"]) | set(supply["candidate"])):
        if name not in supply["candidate"]:
            differences.append(f"supply pin {name} missing")
        elif name not in supply["reference"]:
            differences.append(f"supply pin {name} not in the reference")
        else:
            differences.extend(compare_pin(supply["reference"][name], supply["candidate"][name]))

    # the rest is listed, not judged
    listed = []
    for label, mine, theirs in (("only in the reference", reference, candidate), ("only in the candidate", candidate, reference)):
        only = sorted(set(mine["others"]) - set(theirs["others"]))
        if only:
            listed.append(f"{len(only)} other lines {label}, such as {only[0]}")
    pin_other = sum(1 for pin in reference["pins"] if pin["name"] in by_name and pin["other"] != by_name[pin["name"]]["other"])
    if pin_other:
        listed.append(f"{pin_other} pins with other antenna or property lines")
    for line in listed:
        print(f"not judged: {line}")

    if differences:
        for line in differences[:SHOWN]:
            print(f"differs: {line}")
        print(f"FAIL: {len(differences)} differences in the pins of {paths[1]} against {paths[0]}")
        return 1
    print(f"pass: SIZE, {len(signal['candidate'])} signal pins in order and {len(supply['candidate'])} supply pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
