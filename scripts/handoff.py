import argparse
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check that the hand-off views exist and are whole.")
parser.add_argument("--top", default="tse")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--notch", nargs=2, type=float, default=[0.40, 0.45], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--row", type=float, default=0.27)
args = parser.parse_args()


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def gds(path):
    with open(path, "rb") as handle:
        return ("", "") if handle.read(4) == b"\x00\x06\x00\x02" else ("no GDSII header", "")


# the outline, and no pin or obstruction in the notch; the notch is taken one
# row smaller at its west and south edges, which the grids may move
def lef(path):
    macro = re.search(rf"^MACRO\s+{args.top}\s*$(.*?)^END\s+{args.top}\s*$", read(path), re.M | re.S)
    if not macro:
        return f"no MACRO {args.top}", ""
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        return "no SIZE", ""
    if re.search(r"^\s*POLYGON\b", body, re.M):
        return "POLYGON shapes, which this check does not judge", ""
    width, height = float(size.group(1)), float(size.group(2))
    x0 = width * (1 - args.notch[0]) + args.row
    y0 = height * (1 - args.notch[1]) + args.row
    rects = re.findall(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not re.search(r"^\s*PIN\s", body, re.M) or not rects:
        return "no pins or shapes", ""
    inside = [rect for rect in rects if float(rect[2]) > x0 and float(rect[3]) > y0]
    if inside:
        return f"{len(inside)} shapes in the notch, the first at {' '.join(inside[0])}", ""
    return "", f", {width:.3f} x {height:.3f} um, {len(rects)} shapes, none in the notch"


def holds(pattern, what):
    return lambda path: ("", "") if re.search(pattern, read(path), re.M) else (f"no {what}", "")


checks = [("gds", args.gds, gds), ("lef", args.lef, lef)]
checks += [("liberty", path, holds(rf"\bcell\s*\(\s*\"?{args.top}\"?\s*\)", f"cell {args.top}")) for path in args.liberty]
checks += [("netlist", args.netlist, holds(rf"^\s*module\s+{args.top}\b", f"module {args.top}"))]
checks += [("sdc", path, holds(r"^\s*(create_clock|source)\b", "clock or sourced file")) for path in args.sdc]

failures = 0
for kind, path, judge in checks:
    if not os.path.isfile(path):
        problem, detail = "missing", ""
    elif os.path.getsize(path) == 0:
        problem, detail = "empty", ""
    else:
        problem, detail = judge(path)
    if problem:
        failures += 1
        print(f"FAIL: {kind} {path}: {problem}")
    else:
        print(f"pass: {kind} {path}, {os.path.getsize(path)} bytes{detail}")

if failures:
    print(f"FAIL: {failures} of {len(checks)} hand-off views missing or incomplete")
    sys.exit(1)
print(f"pass: {len(checks)} hand-off views")
