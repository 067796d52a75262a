"""Write a table of spare cell groups, one a unit, each at the median of its
unit's registers in a placed DEF, for the floorplan's spare_table.

usage: spare_medians.py PLACED.def CELLS.lef [CELLS.lef ...]

The groups, their cells and the units' register patterns are those of the
release 1.1 change (one tie cell, two scan flops, two each of NAND2, NOR2,
INV and BUF, one AOI22). Each cell takes the free site nearest to its unit's
median, free meaning inside a row and clear of macros with their halo and of
tap cells, which are all that the floorplan has placed when it reads the table.
"""
import re
import sys

UNITS = [
    ("intake", r"^u_intake\."),
    ("row", r"^u_row\.(?!u_transposer\.)"),
    ("transposer", r"^u_row\.u_transposer\."),
    ("column", r"^u_col\."),
    ("secondary", r"^u_sec\."),
    ("cost", r"^u_cost\."),
    ("decision", r"^u_dec\."),
    ("ring", r"^u_ring(_core)?\."),
]
GROUP = [
    ("TIELOx1_ASAP7_75t_L", 1),
    ("SDFHx1_ASAP7_75t_L", 2),
    ("NAND2x1_ASAP7_75t_L", 2),
    ("NOR2x1_ASAP7_75t_L", 2),
    ("INVx1_ASAP7_75t_L", 2),
    ("BUFx2_ASAP7_75t_L", 2),
    ("AOI22x1_ASAP7_75t_L", 1),
]
TAP = "TAPCELL_ASAP7_75t_L"
HALO_UM = 1.0
SEARCH_ROWS = 12
SEARCH_SITES = 400


def fail(message):
    sys.exit(f"spare_medians: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    component = re.compile(r"^\s*- (\S+) (\S+)\s*(.*)$")
    placed = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    in_components = False
    pending = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("ROW "):
            match = row.match(line)
            if not match:
                fail(f"unparsed row line: {line.strip()}")
            x, y, orient, count, _, step, _ = match.groups()
            rows.append((int(y), int(x), int(x) + int(count) * int(step), orient))
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            continue
        if not in_components:
            continue
        match = component.match(line)
        if match:
            pending = [match.group(1), match.group(2), match.group(3)]
        elif pending is not None:
            pending[2] += " " + line.strip()
        if pending is not None and pending[2].rstrip().endswith(";"):
            name, master, rest = pending
            pending = None
            match = placed.search(rest)
            if not match:
                fail(f"component {name} has no placement")
            components.append((name.replace("\\", ""), master, int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or not rows or not components:
        fail(f"{path} lacks units, rows or components")
    return units, rows, components


def main():
    if len(sys.argv) < 3:
        fail("usage: spare_medians.py PLACED.def CELLS.lef [CELLS.lef ...]")
    def_path = sys.argv[1]
    sizes = lef_sizes(sys.argv[2:])
    units, rows, components = read_def(def_path)
    for master, _ in GROUP:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    site = round(0.054 * units)
    row_height = round(0.27 * units)

    # obstacles by row: macros with their halo, taps
    taken = {}
    halo = round(HALO_UM * units)
    for name, master, x, y, _ in components:
        if name.startswith("spare_"):
            fail(f"{def_path} already holds spare cell {name}")
        if master == TAP:
            width = round(sizes[TAP][0] * units)
            taken.setdefault(y, []).append((x, x + width))
        elif master not in sizes:
            continue
    macros = [c for c in components if c[1].startswith("fakeram")]
    if len(macros) != 8:
        fail(f"{len(macros)} macros in {def_path}, 8 expected")
    macro_boxes = []
    for name, master, x, y, _ in macros:
        if master not in sizes:
            fail(f"no LEF size for macro {master}")
        width, height = sizes[master]
        macro_boxes.append((x - halo, y - halo, x + round(width * units) + halo, y + round(height * units) + halo))
    row_spans = {}
    row_orients = {}
    for y, x0, x1, orient in rows:
        row_spans.setdefault(y, []).append((x0, x1))
        row_orients[y] = orient

    def free(x, y, width):
        if y not in row_spans or not any(x0 <= x and x + width <= x1 for x0, x1 in row_spans[y]):
            return False
        for bx0, by0, bx1, by1 in macro_boxes:
            if x < bx1 and bx0 < x + width and y < by1 and by0 < y + row_height:
                return False
        return not any(x < t1 and t0 < x + width for t0, t1 in taken.get(y, []))

    def nearest(x, y, width):
        for drow in range(SEARCH_ROWS + 1):
            for dy in sorted({drow * row_height, -drow * row_height}):
                for dsite in range(SEARCH_SITES + 1):
                    for dx in sorted({dsite * site, -dsite * site}):
                        if free(x + dx, y + dy, width):
                            return x + dx, y + dy
        fail(f"no free site near ({x / units:.3f}, {y / units:.3f})")

    registers = [c for c in components if c[1].startswith("SDFH")]
    print(f"# generated by scripts/spare_medians.py from {def_path}: a group a unit at the median of its registers")
    print("group\tinstance\tmaster\tx_um\ty_um\torient")
    for unit, pattern in UNITS:
        regex = re.compile(pattern)
        xs = sorted(x for name, _, x, _, _ in registers if regex.search(name))
        ys = sorted(y for name, _, _, y, _ in registers if regex.search(name))
        if not xs:
            fail(f"no register of unit {unit}")
        x = xs[len(xs) // 2] // site * site
        y = ys[len(ys) // 2] // row_height * row_height
        print(f"# {unit}: {len(xs)} registers, median ({x / units:.3f}, {y / units:.3f})", file=sys.stderr)
        for master, count in GROUP:
            width = round(sizes[master][0] * units)
            kind = master.split("_")[0].lower()
            for index in range(count):
                name = f"spare_{unit}_tie" if master.startswith("TIELO") else f"spare_{unit}_{kind}_{index}"
                cell_x, cell_y = nearest(x, y, width)
                taken.setdefault(cell_y, []).append((cell_x, cell_x + width))
                print(f"{unit}\t{name}\t{master}\t{cell_x / units:.3f}\t{cell_y / units:.3f}\t{row_orients[cell_y]}")


main()
