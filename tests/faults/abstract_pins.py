import re
import sys

# faults by name, all three by default, on the abstract in place
LEF = "build/handoff/tse.lef"
path = sys.argv[1] if len(sys.argv) > 1 else LEF
faults = sys.argv[2:] or ["swap", "move", "supply"]
text = open(path).read()
pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))

# the first two pins change places
if "swap" in faults:
    first, second = pins[0], pins[1]
    text = text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]
    print(f"fault: pins {first.group(1)} and {second.group(1)} swapped in {path}")

# the rectangle of the third pin 0.144 um east
if "move" in faults:
    name = pins[2].group(1)
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    shape = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    x1, y1, x2, y2 = (float(value) for value in shape.groups())
    moved = f"RECT  {x1 + 0.144:.3f} {y1:g} {x2 + 0.144:.3f} {y2:g} ;"
    start = block.start() + shape.start()
    text = text[:start] + moved + text[block.start() + shape.end():]
    print(f"fault: {name} rectangle moved 0.144 um east, now {moved}")

# the last shape of VDD gone
if "supply" in faults:
    block = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.M | re.S)
    shapes = list(re.finditer(r"^\s*RECT .*\n", block.group(0), re.M))
    last = shapes[-1]
    text = text[:block.start() + last.start()] + text[block.start() + last.end():]
    print(f"fault: VDD shape {last.group(0).strip()} removed")

open(path, "w").write(text)
