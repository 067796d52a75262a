import argparse
import hashlib
import os
import re
import struct
import sys

parser = argparse.ArgumentParser(description="Check that the hand-off views exist, are whole and match their manifest.")
parser.add_argument("--top", default="tse")
parser.add_argument("--odb", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--overlap", required=True, help="technology LEF addition that declares the OVERLAP layer")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--spef", nargs="+", required=True)
parser.add_argument("--slots", required=True)
parser.add_argument("--manifest", required=True)
args = parser.parse_args()

top = re.escape(args.top)


def read(path):
    with open(path, "rt", errors="replace") as handle:
        return handle.read()


def head_and_tail(path, size=1 << 16):
    with open(path, "rb") as handle:
        head = handle.read(size)
        handle.seek(max(0, os.path.getsize(path) - size))
        tail = handle.read()
    return head.decode(errors="replace"), tail.decode(errors="replace")


def odb(path):
    return "", ""


# records to the end of the library, the top cell the one that no other cell
# references
def gds(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:4] != b"\x00\x06\x00\x02":
        return "no GDSII header", ""
    record = struct.Struct(">HH")
    position, kind, cells, references = 0, 0, [], set()
    while position + 4 <= len(data):
        length, kind = record.unpack_from(data, position)
        if length < 4:
            return f"a record of {length} bytes at byte {position}", ""
        if kind == 0x0606:
            cells.append(data[position + 4:position + length].rstrip(b"\0").decode(errors="replace"))
        elif kind == 0x1206:
            references.add(data[position + 4:position + length].rstrip(b"\0").decode(errors="replace"))
        position += length
        if kind == 0x0400:
            break
    if kind != 0x0400:
        return "no ENDLIB record, the file is cut short", ""
    tops = [cell for cell in cells if cell not in references]
    if tops != [args.top]:
        return f"top cells {' '.join(tops) or 'none'}, not {args.top} alone", ""
    return "", f", top cell {args.top} over {len(cells) - 1} cells"


# the square, the pins and the L as OVERLAP rectangles; where the L lies is
# judged against the floorplan by the notch check
def lef(path):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        return f"no MACRO {args.top}", ""
    body = macro.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        return "no CLASS BLOCK", ""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        return "no SIZE", ""
    pins = len(re.findall(r"^\s*PIN\s", body, re.M))
    if not pins:
        return "no pins", ""
    if re.search(r"^\s*POLYGON\b", body, re.M):
        return "POLYGON shapes, which the notch check does not judge", ""
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    overlap = re.search(r"^\s*LAYER\s+OVERLAP\s*;\s*$(.*?)(?=^\s*LAYER\b|\Z)", obstructions.group(1) if obstructions else "", re.M | re.S)
    rects = re.findall(r"^\s*RECT\b", overlap.group(1), re.M) if overlap else []
    if not rects:
        return "no OVERLAP rectangles for the L", ""
    if not re.search(r"^END\s+LIBRARY\b", text[macro.end():], re.M):
        return "no END LIBRARY after the macro", ""
    width, height = float(size.group(1)), float(size.group(2))
    return "", f", {width:.3f} x {height:.3f} um, {pins} pins, {len(rects)} OVERLAP rectangles"


def overlap_layer(path):
    text = read(path)
    if not re.search(r"^\s*LAYER\s+OVERLAP\s*$\s*TYPE\s+OVERLAP\s*;", text, re.M):
        return "no LAYER OVERLAP of TYPE OVERLAP", ""
    if not re.search(r"^END\s+LIBRARY\b", text, re.M):
        return "no END LIBRARY", ""
    return "", ", layer OVERLAP"


# the library named as its file, so that a view never stands in for another corner
def liberty(path):
    text = read(path)
    name = os.path.splitext(os.path.basename(path))[0]
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library:
        return "no library group", ""
    if library.group(1) != name:
        return f"library {library.group(1)}, not {name}", ""
    if not re.search(rf"\bcell\s*\(\s*\"?{top}\"?\s*\)", text):
        return f"no cell {args.top}", ""
    if text.count("{") != text.count("}"):
        return f"{text.count('{')} opening braces against {text.count('}')} closing, the file is cut short", ""
    return "", f", library {name}, cell {args.top}"


def netlist(path):
    text = read(path)
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        return f"no module {args.top} with its endmodule", ""
    return "", f", module {args.top} with {len(re.findall(r';', module.group(1)))} statements"


def sdc(path):
    clocks = re.findall(r"^\s*create_clock\b", read(path), re.M)
    if not clocks:
        return "no create_clock", ""
    return "", f", {len(clocks)} clocks"


def spef(path):
    head, tail = head_and_tail(path)
    if not head.startswith("*SPEF"):
        return "no *SPEF header", ""
    if not re.search(rf'^\*DESIGN\s+"?{top}"?\s*$', head, re.M):
        return f"no *DESIGN {args.top}", ""
    nets = 0
    with open(path, "rt", errors="replace") as handle:
        for line in handle:
            nets += line.startswith("*D_NET")
    if not nets:
        return "no *D_NET", ""
    if not tail.rstrip().endswith("*END"):
        return "no *END after the last net, the file is cut short", ""
    return "", f", {nets} nets"


def def_file(path):
    head, tail = "", ""
    components = None
    with open(path, "rt", errors="replace") as handle:
        for line in handle:
            head += line
            components = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if components or len(head) > (1 << 22):
                break
    if not re.search(rf"^DESIGN\s+{top}\s*;", head, re.M):
        return f"no DESIGN {args.top}", ""
    if not components or int(components.group(1)) == 0:
        return "no COMPONENTS", ""
    if not re.search(r"^END\s+DESIGN\s*$", head_and_tail(path)[1], re.M):
        return "no END DESIGN, the file is cut short", ""
    return "", f", design {args.top}, {int(components.group(1))} components"


def slots(path):
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        return "no header", ""
    if len(lines) < 2:
        return "no registers", ""
    return "", f", {len(lines) - 1} registers"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# every entry matches its file, and every view and every file beside it has an entry
def manifest(path):
    folder = os.path.dirname(path)
    lines = read(path).splitlines()
    if not any(line.startswith("#") and "generated by make" in line for line in lines):
        return "no line saying that make generated it", ""
    entries = {}
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#") or line.startswith("file\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            return f"line {number} is not file, bytes and SHA-256: {line[:80]}", ""
        entries[fields[0]] = (int(fields[1]), fields[2])
    if not entries:
        return "no entries", ""
    for name, (size, digest) in entries.items():
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            return f"{name} is listed but missing", ""
        if os.path.getsize(file) != size:
            return f"{name} has {os.path.getsize(file)} bytes, listed with {size}", ""
        if sha256(file) != digest:
            return f"{name} differs from its listed SHA-256", ""
    present = set()
    for root, _, files in os.walk(folder):
        present.update(os.path.relpath(os.path.join(root, file), folder) for file in files)
    present.discard(os.path.relpath(path, folder))
    views = {os.path.relpath(view, folder) for _, view, _ in checks if view != path}
    outside = sorted(view for view in views if view.startswith(".."))
    if outside:
        return f"{plural(len(outside), 'view')} outside {folder}, the first {outside[0]}", ""
    unlisted = sorted((present | views) - set(entries))
    if unlisted:
        return f"{plural(len(unlisted), 'file')} without an entry, the first {unlisted[0]}", ""
    return "", f", {len(entries)} entries that match their files"


checks = [("odb", args.odb, odb), ("def", args.def_file, def_file), ("gds", args.gds, gds), ("lef", args.lef, lef),
          ("overlap", args.overlap, overlap_layer)]
checks += [("liberty", path, liberty) for path in args.liberty]
checks += [("netlist", args.netlist, netlist)]
checks += [("sdc", path, sdc) for path in args.sdc]
checks += [("spef", path, spef) for path in args.spef]
checks += [("slots", args.slots, slots), ("manifest", args.manifest, manifest)]

failures = 0
for kind, path, judge in checks:
    if not os.path.isfile(path):
        problem, detail = "missing", ""
    elif os.path.getsize(path) == 0:
        problem, detail = "empty", ""
    else:
        try:
            problem, detail = judge(path)
        except (OSError, UnicodeError, ValueError, struct.error) as error:
            problem, detail = f"unreadable: {error}", ""
    if problem:
        failures += 1
        print(f"FAIL: {kind} {path}: {problem}")
    else:
        print(f"pass: {kind} {path}, {os.path.getsize(path)} bytes{detail}")

if failures:
    print(f"FAIL: {failures} of {len(checks)} hand-off views missing, incomplete or unlike their manifest")
    sys.exit(1)
print(f"pass: {len(checks)} hand-off views")
