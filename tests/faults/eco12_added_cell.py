#!/usr/bin/env python3
# deliberate test bug: the final DEF of release 1.2 with the patch's NAND2 as a
# new cell beside its spare, which goes back to its tie net
import re
import sys
from pathlib import Path

path = Path("build/eco-1.2/flow/9_eco.def")
spare = "spare_intake_nand2x1_0"
added = "eco12_added_nand2"
text = path.read_text()

component = re.search(rf"^(\s*- ){spare} (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;$", text, re.M)
if not component:
    sys.exit(f"no component {spare} in {path}")
line = f"{component.group(1)}{added} {component.group(2)} + PLACED ( {component.group(3)} {component.group(4)} ) " \
       f"{component.group(5)} ;"
text = text[:component.end()] + "\n" + line + text[component.end():]
count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;" + text[count.end():]

moved = 0
for pin in ("A", "B", "Y"):
    old = f"( {spare} {pin} )"
    if text.count(old) != 1:
        sys.exit(f"{spare} pin {pin} is on {text.count(old)} nets, not one")
    text = text.replace(old, f"( {added} {pin} )")
    moved += 1
tie = re.search(r"^(\s*- spare_intake_low )", text, re.M)
if not tie:
    sys.exit(f"no tie net spare_intake_low in {path}")
text = text[:tie.end()] + f"( {spare} A ) ( {spare} B ) " + text[tie.end():]
path.write_text(text)
print(f"fault: {added} added beside {spare}, with its {moved} pins, and the spare tied again")
