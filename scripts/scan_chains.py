import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist against the chain list.")
parser.add_argument("netlist")
parser.add_argument("chain_list")
parser.add_argument("expectation")
args = parser.parse_args()

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# instances and the driver of each net
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
pins = {}
driver = {}
for cell, name, connections in instance_pattern.findall(text):
    if cell == "module":
        continue
    name = name.lstrip("\\")
    cells[name] = cell
    pins[name] = {pin: net.lstrip("\\") for pin, net in pin_pattern.findall(connections)}
    for pin, net in pins[name].items():
        if pin in OUTPUTS and not cell.startswith("fakeram"):
            driver[net] = (name, pin)
if not cells:
    fail(f"no instances in {args.netlist}")
flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}

# chain list
chains = collections.defaultdict(list)
try:
    with open(args.chain_list) as table:
        header = table.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            fail(f"{args.chain_list} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{args.chain_list} line {number} does not parse: {line.strip()}")
            chain, clock, position, name = fields
            if int(position) != len(chains[int(chain)]):
                fail(f"{args.chain_list} line {number}: position {position} out of order")
            chains[int(chain)].append(name)
except OSError as error:
    fail(f"cannot read the chain list: {error}")
if sorted(chains) != list(range(9)):
    fail(f"the chain list has chains {sorted(chains)}, not 0 to 8")


# back from a net through buffers and inverters to a flop's QN or a port,
# with the count of inverters on the way
def source(net):
    inverters = 0
    if not net:
        return "nothing", inverters
    while net in driver:
        name, pin = driver[net]
        cell = cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            return name, inverters
        if re.match(r"(INV|CKINV)", cell):
            inverters += 1
        elif not re.match(r"(BUF|HB)", cell):
            return f"{cell} {name}", inverters
        net = pins[name].get("A")
    return net, inverters


# each hop of each chain as listed
faults = []
listed = set()
with open(args.expectation, "w") as expectation:
    for chain, members in sorted(chains.items()):
        sinks = [(f"position {position} ({name})", pins.get(name, {}).get("SI")) for position, name in enumerate(members)]
        sinks.append((f"scan_out[{chain}]", f"scan_out[{chain}]"))
        inverters = 0
        for (where, net), expected in zip(sinks, [f"scan_in[{chain}]"] + members):
            found, count = source(net)
            inverters += count
            if found != expected:
                faults.append(f"chain {chain} {where} is fed from {found}, not {expected}")
        faults += [f"chain {chain}: {name} is no scan flop of the netlist" for name in members if name not in flops]
        listed.update(members)
        inverted = (len(members) + inverters) % 2
        print(f"scan: chain {chain}, {len(members)} flops, {inverters} inverters, "
              f"scan_out {'inverted' if inverted else 'true'}")
        expectation.write(f"{chain} {len(members)} {inverted}\n")

if len(listed) != sum(len(members) for members in chains.values()):
    faults.append("a flop is listed more than once")
# spare flops, every input tied and the output unread, stand off the chains
loads = collections.Counter(net for name in cells for pin, net in pins[name].items() if pin not in OUTPUTS)
tied = {net for net, (name, pin) in driver.items() if cells[name].startswith("TIE")}
spares = {name for name in flops - listed
          if all(pins[name].get(pin) in tied for pin in ("CLK", "D", "SE", "SI"))
          and loads[pins[name].get("QN")] == 0}
if spares:
    print(f"scan: {len(spares)} spare flops with every input tied and no load, off the chains")
unlisted = flops - listed - spares
if unlisted:
    faults.append(f"{len(unlisted)} scan flops on no listed chain, such as {sorted(unlisted)[0]}")
for fault in faults[:20]:
    print(f"FAIL: {fault}")
if faults:
    fail(f"the netlist and the chain list differ, {len(faults)} found")
print(f"scan: {len(flops - spares)} flops on 9 chains, each hop as listed")
