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


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} REFERENCE_LEF CANDIDATE_LEF")
        return 2
    try:
        reference = parse(sys.argv[1])
        candidate = parse(sys.argv[2])
    except LefError as error:
        print(f"FAIL: {error}")
        return 1
    summary("reference", reference)
    summary("candidate", candidate)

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
        print(f"FAIL: {len(differences)} differences in the pins of {sys.argv[2]} against {sys.argv[1]}")
        return 1
    print(f"pass: SIZE, {len(signal['candidate'])} signal pins in order and {len(supply['candidate'])} supply pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
