import re
import sys

FLOW = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
NETLIST = f"{FLOW}/9_eco.v"
CHAIN = "3"
POSITIONS = ("1000", "1800")

# two flops of one chain, taken from the chain list
names = {}
with open(f"{FLOW}/scan_chains.tsv") as table:
    next(table)
    for line in table:
        chain, clock, position, name = line.rstrip("\n").split("\t")
        if chain == CHAIN and position in POSITIONS:
            names[position] = name
first, second = (names[position] for position in POSITIONS)

# each takes the other's scan input
text = open(NETLIST).read()
found = {}
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    found[name] = pattern.search(text)
    if not found[name]:
        raise SystemExit(f"no SI of {name} in {NETLIST}")
spans = sorted(((found[name].span(2), found[other].group(2)) for name, other in ((first, second), (second, first))), reverse=True)
for (start, end), net in spans:
    text = text[:start] + net + text[end:]
open(NETLIST, "w").write(text)
print(f"fault: {first} and {second} of chain {CHAIN} swap their SI nets")
