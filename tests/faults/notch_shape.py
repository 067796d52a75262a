import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/tse.lef"

# a 1 um square of M4 obstruction at the middle of the notch, which takes the
# northeast 40% of the width and 45% of the height
text = open(LEF).read()
width, height = (float(value) for value in re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M).groups())
x = round(width * 0.8, 3)
y = round(height * 0.775, 3)
shape = f"    LAYER M4 ;\n      RECT {x} {y} {x + 1:.3f} {y + 1:.3f} ;\n"

# into the obstructions, or a section of its own before the end of the macro
obstructions = re.search(r"^\s*OBS\s*$.*?^(\s*END\s*)$", text, re.M | re.S)
if obstructions:
    text = text[:obstructions.start(1)] + shape + text[obstructions.start(1):]
else:
    end = re.search(r"^END\s+tse\s*$", text, re.M)
    text = text[:end.start()] + "  OBS\n" + shape + "  END\n" + text[end.start():]
open(LEF, "w").write(text)
print(f"fault: M4 obstruction at {x} {y} in {LEF}")
