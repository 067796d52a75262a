"""DRC windows of 10 um that hold a cell or a wire changed by the functional
change, and those of them that a sign-off's DRC draw checked."""
import argparse
import re
import sys
from pathlib import Path

import pya

WINDOW_UM = 10.0
SKIPPED = ("FILLER",)


def sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", body, re.M):
        name, master, x, y = match.groups()
        components[name] = (master, int(x), int(y))
    nets = {}
    body = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in re.split(r"\n\s*- ", body)[1:]:
        name = block.split(None, 1)[0]
        nets[name] = block
    return units, components, nets


def net_boxes(block):
    boxes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for start, end in zip(points, points[1:] or points):
            boxes.append((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    return boxes


def layer_statements(block):
    statements = {}
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        words = statement.split()
        if words:
            statements.setdefault(words[0], []).append(" ".join(words))
    return {layer: sorted(items) for layer, items in statements.items()}


def windows_of(box, units):
    x0, y0, x1, y1 = (value / units for value in box)
    return {(column, row)
            for column in range(int(x0 // WINDOW_UM), int(x1 // WINDOW_UM) + 1)
            for row in range(int(y0 // WINDOW_UM), int(y1 // WINDOW_UM) + 1)}


def checked_windows(folder, window_um=WINDOW_UM, unplaced=None):
    found = {}
    counts = {}
    for path in sorted(Path(folder).glob("window*.gds")):
        layout = pya.Layout()
        layout.read(str(path))
        top = layout.top_cell()

        # the window's GDS keeps every shape that touches the window and a
        # margin around it, so the window is the one on the grid that needs
        # the smallest margin to touch every shape; a window over a macro
        # holds few shapes of its own, so counting shapes would miss it
        left = bottom = float("-inf")
        right = top_edge = float("inf")
        shapes = 0
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                left, bottom = max(left, box.left), max(bottom, box.bottom)
                right, top_edge = min(right, box.right), min(top_edge, box.top)
                shapes += 1
        if not shapes:
            raise SystemExit(f"{path} holds no shape")

        def nearest(low_end, high_start):
            first = int(min(low_end, high_start) // window_um) - 1
            last = int(max(low_end, high_start) // window_um) + 1
            margins = {index: max(index * window_um - low_end, high_start - (index + 1) * window_um)
                       for index in range(first, last + 1)}
            best = min(margins.values())
            indexes = [index for index, margin in margins.items() if margin == best]
            if len(indexes) != 1:
                raise SystemExit(f"{path}: windows {indexes} fit its shapes equally")
            return indexes[0]

        window = (nearest(right, left), nearest(top_edge, bottom))
        if window in found:
            # a window with few shapes, such as one along the notch, can be
            # placed where a full one lies; the one with fewer shapes then
            # counts for nothing, and the caller lists it
            if unplaced is None:
                raise SystemExit(f"{path} and {found[window]} both lie in window {window}")
            if shapes > counts[window]:
                unplaced.append((found[window], counts[window], window))
            else:
                unplaced.append((path.name, shapes, window))
                continue
        found[window] = path.name
        counts[window] = shapes
    if not found:
        raise SystemExit(f"no window GDS in {folder}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--drc", nargs="*", default=[], help="DRC folders of sign-off runs")
    arguments = parser.parse_args()

    units, start_cells, start_nets = sections(arguments.start_def)
    final_units, final_cells, final_nets = sections(arguments.final_def)
    if units != final_units:
        raise SystemExit("the two DEFs have different units")

    changed = {}
    for name, (master, x, y) in final_cells.items():
        if master.startswith(SKIPPED) or start_cells.get(name) == (master, x, y):
            continue
        for window in windows_of((x, y, x + 1, y + 1), units):
            changed.setdefault(window, set()).add("cell")
    for name, (master, x, y) in start_cells.items():
        if name not in final_cells and not master.startswith(SKIPPED):
            for window in windows_of((x, y, x + 1, y + 1), units):
                changed.setdefault(window, set()).add("removed cell")
    rerouted = [name for name, block in final_nets.items() if start_nets.get(name) != block]
    for name in rerouted:
        for box in net_boxes(final_nets[name]):
            for window in windows_of(box, units):
                changed.setdefault(window, set()).add("net")

    layers = {}
    for name in rerouted:
        before = layer_statements(start_nets.get(name, ""))
        after = layer_statements(final_nets[name])
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                layers[layer] = layers.get(layer, 0) + 1
    for layer in sorted(layers):
        print(f"layers: {layer} changed on {layers[layer]} nets")
    base = sum(1 for name, (master, x, y) in final_cells.items()
               if not master.startswith(SKIPPED) and start_cells.get(name) != (master, x, y))
    print(f"layers: base layers changed by {base} added or moved cells")

    checked = {}
    for folder in arguments.drc:
        for window in checked_windows(folder):
            checked.setdefault(window, []).append(folder)

    print(f"windows: {len(rerouted)} nets rerouted or new, {len(changed)} windows of {WINDOW_UM:.0f} um changed")
    print("window\tx_um\ty_um\tchanges\tchecked_by")
    for window in sorted(changed, key=lambda item: (item[1], item[0])):
        column, row = window
        print(f"{column},{row}\t{column * WINDOW_UM:.0f}\t{row * WINDOW_UM:.0f}\t{' '.join(sorted(changed[window]))}\t"
              f"{' '.join(checked.get(window, [])) or '-'}")
    covered = sum(1 for window in changed if window in checked)
    print(f"windows: {covered} of {len(changed)} changed windows checked by the DRC draws given")


if __name__ == "__main__":
    sys.exit(main())
