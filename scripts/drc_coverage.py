"""Windows that the sign-off's DRC draws checked, over the die and over the
L that the abstract's OVERLAP rectangles give. The deck cuts each side of
the die into the fewest windows of at most 10 um, 9.976 um on the 189.54 um
die and 9.735 um on the 175.23 um die."""
import argparse
import math
import re
import sys
from pathlib import Path

from eco_windows import WINDOW_UM, checked_windows


def overlap_rectangles(lef):
    text = Path(lef).read_text()
    match = re.search(r"LAYER OVERLAP ;(.*?)(?:LAYER|END)", text, re.S)
    if not match:
        sys.exit(f"FAIL: {lef} has no OVERLAP layer")
    rectangles = [tuple(float(value) for value in found)
                  for found in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(1))]
    if not rectangles:
        sys.exit(f"FAIL: the OVERLAP layer of {lef} has no rectangle")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL: {lef} has no SIZE")
    return rectangles, float(size.group(1)), float(size.group(2))


def touches(window, rectangles, window_um):
    column, row = window
    x0, y0 = column * window_um, row * window_um
    x1, y1 = x0 + window_um, y0 + window_um
    return any(x0 < right and left < x1 and y0 < top and bottom < y1 for left, bottom, right, top in rectangles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("drc", nargs="+", help="DRC folders of sign-off runs, each with its window*.gds")
    args = parser.parse_args()

    rectangles, width, height = overlap_rectangles(args.lef)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    window_um = width / columns
    if abs(height / rows - window_um) > 1e-6:
        sys.exit(f"FAIL: the die {width} x {height} um has no square windows")
    die = {(column, row) for column in range(columns) for row in range(rows)}
    block = {window for window in die if touches(window, rectangles, window_um)}

    union = set()
    for folder in args.drc:
        if not list(Path(folder).glob("window*.gds")):
            sys.exit(f"FAIL: {folder} holds no window*.gds")
        unplaced = []
        windows = set(checked_windows(folder, window_um, unplaced))
        for name, shapes, window in unplaced:
            print(f"unplaced: {folder}/{name} ({shapes} shapes) falls in window {window[0]},{window[1]} with a fuller one, and counts for nothing")
        if not windows <= die:
            sys.exit(f"FAIL: {folder} has windows outside the die: {sorted(windows - die)}")
        added = len(windows - union)
        union |= windows
        print(f"draw: {folder} {len(windows)} windows, {added} new")

    missing = sorted(block - union, key=lambda window: (window[1], window[0]))
    print(f"windows: {len(union)} of the die's {len(die)} checked ({100.0 * len(union) / len(die):.1f}%), "
          f"{len(union & block)} of the {len(block)} that touch the block ({100.0 * len(union & block) / len(block):.1f}%), "
          f"{len(die - block)} lie wholly in the notch")
    print("unchecked: " + " ".join(f"{column},{row}" for column, row in missing))


if __name__ == "__main__":
    main()
