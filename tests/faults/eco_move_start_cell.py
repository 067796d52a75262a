#!/usr/bin/env python3
# deliberate test bug: one cell of the start database moved by a site in the
# final DEF of the functional change
import re
import sys
from pathlib import Path

path = Path("build/eco/flow/9_eco.def")
text = path.read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
site = round(0.054 * units)
pattern = re.compile(r"^(\s*- u_ring_core\.upd_ack\S* \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
match = pattern.search(text)
if not match:
    sys.exit("no placed register u_ring_core.upd_ack in " + str(path))
moved = f"{match.group(1)}{int(match.group(2)) + site} {match.group(3)}{match.group(4)}"
path.write_text(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0).split()[1]} by {site} units")
