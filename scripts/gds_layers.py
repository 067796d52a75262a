"""Compare two GDS streams layer by layer, by the XOR of their flat shapes."""
import argparse
import sys

import klayout.db as db

# everything under M1: wells, fins, gates, diffusion, implants, local
# interconnect, V0 and the threshold and marker layers
BASE_LAYERS = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 100, 110}
MARKERS = {101, 235}
NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut", 11: "active", 12: "Nselect",
         13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3",
         35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
         85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary",
         101: "text", 110: "SRAMVT", 235: "die area"}


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise SystemExit(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        raise SystemExit("the two streams have different database units")
    top_before, top_after = before.top_cell(), after.top_cell()
    layers_before, layers_after = layers_of(before), layers_of(after)

    print("layer\tname\tclass\tdiffering polygons\tdiffering area um2\tverdict")
    changed_base = 0
    for key in sorted(set(layers_before) | set(layers_after)):
        processor = db.TilingProcessor()
        processor.dbu = before.dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.threads = arguments.threads
        for name, layout, top, layers in (("a", before, top_before, layers_before),
                                          ("b", after, top_after, layers_after)):
            if key in layers:
                processor.input(name, top.begin_shapes_rec(layers[key]))
            else:
                processor.input(name, db.RecursiveShapeIterator(layout, top, []))
        difference = db.Region()
        processor.output("difference", difference)
        processor.queue("_output(difference, (a ^ b))")
        processor.execute(f"layer {key[0]}/{key[1]}")
        difference.merge()
        polygons = difference.count()
        area = difference.area() * before.dbu * before.dbu
        base = key[0] in BASE_LAYERS
        kind = "base" if base else "marker" if key[0] in MARKERS else "metal"
        if key not in layers_before or key not in layers_after:
            verdict = "only in " + ("after" if key not in layers_before else "before")
        else:
            verdict = "equal" if polygons == 0 else "differs"
        if base and verdict != "equal":
            changed_base += 1
        print(f"{key[0]}/{key[1]}\t{NAMES.get(key[0], '?')}\t{kind}\t{polygons}\t"
              f"{area:.4f}\t{verdict}")
    if changed_base:
        print(f"layers: {changed_base} base layers differ")
        return 1
    print("layers: every base layer is equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
